// Development testbench that runs rx_port beside a reference copy on random traffic.
`timescale 1ns/1ps
module tb_rx_equivalence;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  rxd_rise = 4'h0, rxd_fall = 4'h0;
  logic        rx_ctl_rise = 1'b0, rx_ctl_fall = 1'b0;
  logic [47:0] mac_address = 48'h024A_3200_000A;
  logic [31:0] ip_address  = {8'd169, 8'd254, 8'd74, 8'd10};
  logic [15:0] udp_port    = 16'h4A32;
  logic        fifo_ready = 1'b1;
  logic [2:0]  counter_index = 3'd0;

  logic        valid, commit, abort, link_up, busy;
  logic [35:0] data;
  logic [30:0] value;
  logic        reference_valid, reference_commit, reference_abort, reference_link_up, reference_busy;
  logic [35:0] reference_data;
  logic [30:0] reference_value;

  rx_port dut (
    .clk, .rst_n, .rxd_rise, .rxd_fall, .rx_ctl_rise, .rx_ctl_fall,
    .mac_address, .ip_address, .udp_port,
    .fifo_valid(valid), .fifo_data(data), .fifo_commit(commit), .fifo_abort(abort), .fifo_ready,
    .link_up, .counter_index, .counter_value(value), .counter_busy(busy)
  );

  reference_rx_port reference (
    .clk, .rst_n, .rxd_rise, .rxd_fall, .rx_ctl_rise, .rx_ctl_fall,
    .mac_address, .ip_address, .udp_port,
    .fifo_valid(reference_valid), .fifo_data(reference_data), .fifo_commit(reference_commit),
    .fifo_abort(reference_abort), .fifo_ready, .link_up(reference_link_up), .counter_index,
    .counter_value(reference_value), .counter_busy(reference_busy)
  );

  always #4 clk = ~clk;

  // COMPARE
  // Every output must match in every cycle, and the data whenever it is valid.
  int differences = 0, words = 0, commits = 0, aborts = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      words   += int'(valid);
      commits += int'(commit);
      aborts  += int'(abort);
      if (valid !== reference_valid || commit !== reference_commit || abort !== reference_abort ||
          link_up !== reference_link_up || busy !== reference_busy || value !== reference_value ||
          (reference_valid && data !== reference_data)) begin
        if (differences < 10)
          $display("ERROR at %0t ns: valid %b/%b commit %b/%b abort %b/%b counter %0d %0d/%0d", $time,
                   valid, reference_valid, commit, reference_commit, abort, reference_abort,
                   counter_index, value, reference_value);
        differences++;
      end
    end
    counter_index <= 3'($urandom_range(0, 6));
  end

  `include "frame_builder.svh"
  `include "rgmii_driver.svh"

  // A total length from 20 to 50 with the UDP length, checksum, padding and
  // FCS made consistent with it
  task automatic set_total_length(input logic [7:0] total);
    logic [19:0] sum;
    logic [31:0] fcs;
    frame_bytes = frame_bytes[0:59];
    frame_bytes[16] = 8'd0;
    frame_bytes[17] = total;
    frame_bytes[38] = 8'd0;
    frame_bytes[39] = total - 8'd20;
    frame_bytes[24] = 8'd0;
    frame_bytes[25] = 8'd0;
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += {frame_bytes[i], frame_bytes[i + 1]};
    sum = sum[15:0] + sum[19:16];
    sum = sum[15:0] + sum[19:16];
    frame_bytes[24] = ~sum[15:8];
    frame_bytes[25] = ~sum[7:0];
    fcs = crc32(frame_bytes);
    for (int i = 0; i < 4; i++) frame_bytes.push_back(fcs[8 * i +: 8]);
  endtask

  // TRAFFIC
  initial begin
    frame_t f;
    int     seed, frames;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("frames=%d", frames)) frames = 5000;
    void'($urandom(seed));

    idle(4);
    rst_n = 1'b1;
    idle(20);

    fork
      forever begin
        @(negedge clk);
        if ($urandom_range(0, 9999) < 2) fifo_ready = 1'b0;
        if (!fifo_ready && $urandom_range(0, 99) < 20) fifo_ready = 1'b1;
      end
    join_none

    for (int n = 0; n < frames; n++) begin
      int size, fault, cut_at, error_at;
      logic [7:0] flags;
      size  = $urandom_range(0, 3) == 0 ? $urandom_range(1400, 1460) : $urandom_range(0, 80);
      flags = $urandom_range(0, 3) == 0 ? 8'h04 : 8'($urandom_range(0, 3));
      f = good_frame(size, flags, $urandom);
      if (flags == 8'h04)
        f.payload_length = 0;
      else if (!flags[1] && size > 80)
        f.payload_length = 1448;
      if ($urandom_range(0, 7) == 0) f.flags = 8'($urandom);

      fault = $urandom_range(0, 25);
      case (fault)
        0:  f.mac[8 * $urandom_range(0, 5) +: 8] ^= 8'(1 << $urandom_range(0, 7));
        1:  f.ip[8 * $urandom_range(0, 3) +: 8] ^= 8'(1 << $urandom_range(0, 7));
        2:  f.port ^= 16'(1 << $urandom_range(0, 15));
        3:  f.checksum_xor = 16'(1 << $urandom_range(0, 15));
        4:  f.fragment = 16'($urandom);
        5:  f.protocol = 8'($urandom);
        6:  f.ethertype = 16'($urandom);
        7:  f.version_ihl = 8'($urandom);
        8:  f.udp_length_delta = 16'($urandom_range(0, 3) == 0 ? $urandom : $urandom_range(1, 3));
        9:  f.magic ^= 16'(1 << $urandom_range(0, 15));
        10: f.version = 8'($urandom);
        11: f.crc_xor = 32'(1 << $urandom_range(0, 31));
        12: f.length_delta = 16'($urandom_range(0, 3) == 0 ? $urandom : $urandom_range(1, 3));
        13: f.fcs_xor = 32'(1 << $urandom_range(0, 31));
        default: ;
      endcase
      build(f);

      cut_at   = fault == 14 ? $urandom_range(1, frame_bytes.size() - 1) : -1;
      error_at = fault == 15 ? $urandom_range(0, frame_bytes.size() - 1) : -1;
      if (fault == 16) set_total_length(8'($urandom_range(20, 50)));
      send(cut_at, error_at);
      if ($urandom_range(0, 3) == 0) idle($urandom_range(1, 40));
    end
    idle(200);

    $display("%0d frames, %0d words, %0d commits, %0d aborts, %0d cycles with a difference", frames, words,
             commits, aborts, differences);
    if (differences == 0 && commits > 0) $display("PASS tb_rx_equivalence");
    else $display("FAIL tb_rx_equivalence");
    $finish;
  end

endmodule
