// Development testbench: rx_port, receive FIFO, merge port reader and ring writer.
`timescale 1ns/1ps
module tb_merge_datapath;

  logic clk = 1'b0;             // receive clock, named for the shared driver
  logic mem_clk = 1'b0;
  logic rst_n = 1'b0;
  logic mem_rst_n = 1'b0;

  always #4 clk = ~clk;
  always #3.333 mem_clk = ~mem_clk;

  // RECEIVE PORT
  logic [3:0]  rxd_rise = 4'h0, rxd_fall = 4'h0;
  logic        rx_ctl_rise = 1'b0, rx_ctl_fall = 1'b0;
  logic        fifo_valid, fifo_ready, fifo_commit, fifo_abort;
  logic [35:0] fifo_data;
  logic        link_up;
  logic [30:0] rx_frames, rx_fcs_errors, rx_filtered, rx_crc_errors;
  logic [30:0] rx_truncated, rx_overflow, rx_link_drops;

  rx_port port (
    .clk, .rst_n,
    .rxd_rise, .rxd_fall, .rx_ctl_rise, .rx_ctl_fall,
    .mac_address(48'h024A_3200_000A), .ip_address({8'd169, 8'd254, 8'd74, 8'd10}),
    .udp_port(16'h4A32),
    .fifo_valid, .fifo_data, .fifo_commit, .fifo_abort, .fifo_ready,
    .link_up, .rx_frames, .rx_fcs_errors, .rx_filtered, .rx_crc_errors,
    .rx_truncated, .rx_overflow, .rx_link_drops
  );

  logic        read_valid, read_ready, read_empty, read_drained;
  logic [35:0] read_data;
  logic        write_full;
  logic [10:0] write_free;

  async_fifo #(.WIDTH(36), .DEPTH(1024), .COMMIT(1'b1)) receive_fifo (
    .wr_clk(clk), .wr_rst_n(rst_n), .wr_valid(fifo_valid), .wr_ready(fifo_ready),
    .wr_data(fifo_data), .wr_commit(fifo_commit), .wr_abort(fifo_abort),
    .wr_full(write_full), .wr_free(write_free),
    .rd_clk(mem_clk), .rd_rst_n(mem_rst_n), .rd_valid(read_valid), .rd_ready(read_ready),
    .rd_data(read_data), .rd_empty(read_empty), .rd_drained(read_drained)
  );

  // MERGE PIECES
  logic        head_valid, head_first, head_last, head_eofm;
  logic [31:0] head_sequence, head_offset;
  logic [7:0]  head_stream;
  logic [15:0] head_frame, head_marker;
  logic [5:0]  head_tile;
  logic [10:0] head_length;
  logic        command_valid = 1'b0, command_keep = 1'b0;
  logic        payload_valid, payload_ready;
  logic [35:0] payload_data;
  logic        reader_idle;

  merge_port_reader reader (
    .clk(mem_clk), .rst_n(mem_rst_n), .enable(1'b1),
    .fifo_valid(read_valid), .fifo_ready(read_ready), .fifo_data(read_data),
    .head_valid, .head_sequence, .head_stream, .head_first, .head_last, .head_eofm,
    .head_frame, .head_tile, .head_offset, .head_marker, .head_length,
    .command_valid, .command_keep,
    .payload_valid, .payload_ready, .payload_data,
    .idle(reader_idle)
  );

  logic        start_valid = 1'b0, start_ready;
  logic [9:0]  start_slot = '0;
  logic [8:0]  start_words = '0;
  logic        write_done;
  logic        req_valid, req_ready, req_write;
  logic [20:0] req_addr;
  logic [35:0] req_wdata;
  logic [3:0]  req_byte_en;
  logic        rsp_valid;

  merge_ring_writer writer (
    .clk(mem_clk), .rst_n(mem_rst_n),
    .start_valid, .start_ready, .start_slot, .start_words,
    .payload_valid, .payload_ready, .payload_data,
    .done(write_done),
    .req_valid, .req_ready, .req_write, .req_addr, .req_wdata, .req_byte_en, .rsp_valid
  );

  // SRAM PORT MODEL
  // Random ready, and one response per request after three to eight cycles.
  logic [35:0] sram [int];
  int          response_due[$];
  int          cycle = 0;

  assign req_ready = ($urandom % 4) != 0;

  always @(posedge mem_clk) begin
    cycle++;
    rsp_valid <= 1'b0;
    if (response_due.size() != 0 && response_due[0] <= cycle) begin
      void'(response_due.pop_front());
      rsp_valid <= 1'b1;
    end
    if (req_valid && req_ready) begin
      if (!req_write || req_byte_en != 4'hF) begin
        $display("ERROR unexpected request kind");
        errors++;
      end
      sram[int'(req_addr)] = req_wdata;
      response_due.push_back(cycle + 3 + $urandom % 6);
    end
  end

  // BENCH CONTROL
  // Keeps the first copy of every sequence and drops EOFM and repeats.
  int          errors = 0;
  bit          seen [logic [31:0]];
  int          kept = 0, dropped = 0, done_count = 0;
  logic [35:0] expected_slot [int][$];

  initial begin
    @(posedge mem_rst_n);
    forever begin
      @(posedge mem_clk);
      command_valid <= 1'b0;
      start_valid   <= 1'b0;
      if (head_valid && !command_valid) begin
        if (head_eofm || seen.exists(head_sequence)) begin
          command_valid <= 1'b1;
          command_keep  <= 1'b0;
          dropped++;
        end else if (start_ready && !start_valid) begin
          seen[head_sequence] = 1'b1;
          command_valid <= 1'b1;
          command_keep  <= 1'b1;
          start_valid   <= 1'b1;
          start_slot    <= head_sequence[9:0];
          start_words   <= 9'((head_length + 3) / 4);
          kept++;
        end
      end
      if (write_done) done_count++;
    end
  end

  // STIMULUS
  `include "frame_builder.svh"
  `include "rgmii_driver.svh"

  task automatic expect_slot(input logic [31:0] sequence_number);
    logic [35:0] words[$];
    for (int w = 0; w < 362; w++) begin
      logic [35:0] word = {4{9'h100}};
      for (int k = 0; k < 4; k++)
        if (24 + 4 * w + k < udp_payload.size())
          word[9 * (3 - k) +: 9] = {~^udp_payload[24 + 4 * w + k], udp_payload[24 + 4 * w + k]};
      words.push_back(word);
    end
    expected_slot[int'(sequence_number[9:0])] = words;
  endtask

  initial begin
    frame_t f;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    mem_rst_n = 1'b1;
    idle(40);

    for (int n = 0; n < 12; n++) begin
      f = good_frame(n == 11 ? 77 : 1448, n == 11 ? 8'h02 : (n == 0 ? 8'h01 : 8'h00), 32'd1020 + n);
      f.offset = 32'(n * 1448);
      f.tile = 8'(n / 3);
      build(f);
      expect_slot(32'd1020 + n);
      send();
      if (n % 3 == 1) send();              // a duplicate copy
    end
    build(good_frame(0, 8'h04, 32'd1032));
    send();

    idle(3000);
    if (kept != 12) begin
      $display("ERROR %0d datagrams kept, expected 12", kept);
      errors++;
    end
    if (dropped != 5) begin
      $display("ERROR %0d datagrams dropped, expected 5", dropped);
      errors++;
    end
    if (done_count != 12) begin
      $display("ERROR %0d slot writes done, expected 12", done_count);
      errors++;
    end
    if (sram.size() != 12 * 362) begin
      $display("ERROR %0d SRAM words written, expected %0d", sram.size(), 12 * 362);
      errors++;
    end
    foreach (expected_slot[slot])
      for (int w = 0; w < 362; w++)
        if (!sram.exists(slot * 384 + w) || sram[slot * 384 + w] !== expected_slot[slot][w]) begin
          if (errors < 10) $display("ERROR slot %0d word %0d", slot, w);
          errors++;
        end
    if (!reader_idle || !read_empty) begin
      $display("ERROR reader not idle at the end");
      errors++;
    end

    if (errors == 0) $display("PASS tb_merge_datapath");
    else $display("FAIL tb_merge_datapath with %0d errors", errors);
    $finish;
  end

endmodule
