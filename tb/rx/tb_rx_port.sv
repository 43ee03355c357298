// Development testbench of rx_port with a commit/abort FIFO model.
`timescale 1ns/1ps
module tb_rx_port;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  rxd_rise = 4'h0, rxd_fall = 4'h0;
  logic        rx_ctl_rise = 1'b0, rx_ctl_fall = 1'b0;
  logic [47:0] mac_address = 48'h024A_3200_000A;
  logic [31:0] ip_address  = {8'd169, 8'd254, 8'd74, 8'd10};
  logic [15:0] udp_port    = 16'h4A32;
  logic        fifo_valid, fifo_commit, fifo_abort;
  logic [35:0] fifo_data;
  logic        fifo_ready = 1'b1;
  logic        link_up;
  logic [2:0]  counter_index = 3'd0;
  logic [30:0] counter_value;
  logic        counter_busy;

  rx_port dut (.*);

  // COUNTER READER
  // The index walks over the six counters, one per clock, as the mirror
  // does. Every value read must be at least the last one of its counter.
  logic [30:0] counter_seen [6] = '{default: '0};
  logic        reader_on = 1'b1;
  int          counter_errors = 0;

  always @(posedge clk) begin
    if (rst_n && !counter_busy) begin
      if (counter_value < counter_seen[counter_index]) begin
        if (counter_errors < 5)
          $display("ERROR counter %0d went from %0d to %0d", counter_index, counter_seen[counter_index],
                   counter_value);
        counter_errors++;
      end
      counter_seen[counter_index] <= counter_value;
    end
    if (reader_on)
      counter_index <= counter_index == 3'd5 ? 3'd0 : counter_index + 3'd1;
  end

  task automatic read_counter(input logic [2:0] index, output logic [30:0] value);
    reader_on = 1'b0;
    @(negedge clk);
    counter_index = index;
    do @(negedge clk); while (counter_busy);
    value = counter_value;
    reader_on = 1'b1;
  endtask

  // Falls of the in-band link status
  int   link_falls = 0;
  logic link_up_last = 1'b0;
  always @(posedge clk) begin
    if (link_up_last && !link_up) link_falls++;
    link_up_last <= link_up;
  end

  always #4 clk = ~clk;

  // VERDICT SETTLED
  // The transport verdict is built over registered steps. At each frame end
  // it must equal the datagram rules applied to the fields as they stand then.
  int verdict_checks = 0;
  int verdict_errors = 0;
  always @(posedge clk) begin
    if (rst_n && dut.transport.end_valid) begin
      logic        settled;
      logic [7:0]  flags;
      logic [15:0] length;
      flags   = dut.transport.flags;
      length  = dut.transport.length;
      settled = dut.transport.magic != 16'h4A32 || dut.transport.version != 8'd1 || flags[7:3] != 5'd0;
      if (flags[2])
        settled = settled || flags[0] || flags[1] || length != 16'd0;
      else
        settled = settled || length == 16'd0 || !dut.transport.length_ok || (!flags[1] && length != 16'd1448);
      settled = settled || dut.transport.payload_length != 16'd24 + length ||
                ~dut.transport.crc != dut.transport.crc_field;
      verdict_checks++;
      if (dut.transport.transport_bad_q != settled) begin
        if (verdict_errors < 5)
          $display("ERROR transport verdict %b at a frame end, the fields give %b",
                   dut.transport.transport_bad_q, settled);
        verdict_errors++;
      end
    end
  end

  // FIFO MODEL
  logic [35:0] pending[$];
  logic [35:0] committed[$];
  int          commits = 0;
  int          aborts = 0;
  int          errors = 0;

  always @(posedge clk) begin
    if (fifo_valid) pending.push_back(fifo_data);
    if (fifo_commit) begin
      foreach (pending[i]) committed.push_back(pending[i]);
      pending.delete();
      commits++;
    end
    if (fifo_abort) begin
      pending.delete();
      aborts++;
    end
    if (fifo_commit && fifo_abort) begin
      $display("ERROR commit and abort together");
      errors++;
    end
  end

  `include "frame_builder.svh"

  // EXPECTED FIFO WORDS
  logic [35:0] expected[$];

  function automatic logic [8:0] lane_of(input byte unsigned value);
    return {~^value, value};
  endfunction

  task automatic expect_datagram();
    for (int w = 0; w < (udp_payload.size() + 3) / 4; w++) begin
      logic [35:0] word = {4{9'h100}};
      for (int k = 0; k < 4; k++)
        if (4 * w + k < udp_payload.size())
          word[9 * (3 - k) +: 9] = lane_of(udp_payload[4 * w + k]);
      expected.push_back(word);
    end
  endtask

  `include "rgmii_driver.svh"

  // CHECKS
  task automatic check(input string name, input logic [30:0] got, input int want);
    if (got != 31'(want)) begin
      $display("ERROR %s is %0d, expected %0d", name, got, want);
      errors++;
    end
  endtask

  // A frame whose IPv4 total length of 27 is below the UDP minimum, with
  // the UDP length, the checksum, the padding and the FCS all consistent
  // with it, so that only the total length rule can filter it.
  task automatic short_total_length();
    logic [19:0] sum;
    logic [31:0] fcs;
    frame_bytes = frame_bytes[0:59];
    frame_bytes[16] = 8'd0;
    frame_bytes[17] = 8'd27;
    frame_bytes[38] = 8'd0;
    frame_bytes[39] = 8'd7;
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

  int want_frames = 0, want_fcs = 0, want_filtered = 0, want_crc = 0;
  int want_truncated = 0, want_overflow = 0;

  task automatic good(input frame_t f);
    build(f);
    expect_datagram();
    send();
    want_frames++;
  endtask

  initial begin
    frame_t f;
    logic [30:0] count;
    byte unsigned check_string[$];

    for (int i = 0; i < 9; i++) check_string.push_back(byte'(8'h31 + i));
    if (crc32(check_string) != 32'hCBF4_3926) begin
      $display("ERROR reference CRC check value %h", crc32(check_string));
      errors++;
    end

    idle(4);
    rst_n = 1'b1;
    idle(20);

    // GOOD DATAGRAMS
    good(good_frame(1448, 8'h01, 32'd100));
    good(good_frame(1448, 8'h00, 32'd101));
    good(good_frame(5, 8'h02, 32'd102));
    good(good_frame(0, 8'h04, 32'd103));
    good(good_frame(1, 8'h03, 32'hFFFF_FFFF));
    good(good_frame(1447, 8'h02, 32'd0));

    // MAC ERRORS
    f = good_frame(100, 8'h02, 32'd1);
    f.fcs_xor = 32'h0000_0100;
    build(f); send(); want_fcs++;
    build(good_frame(100, 8'h02, 32'd2)); send(-1, 40); want_fcs++;
    build(good_frame(100, 8'h02, 32'd3)); send(-1, 130); want_fcs++;

    // TRUNCATION
    build(good_frame(1448, 8'h00, 32'd4)); send(700); want_truncated++;
    build(good_frame(1448, 8'h00, 32'd5)); send(frame_bytes.size() - 1); want_truncated++;
    build(good_frame(1448, 8'h00, 32'd6)); send(10); want_fcs++;

    // FILTER
    f = good_frame(20, 8'h02, 32'd7); f.mac = 48'h024A_3200_000B;
    build(f); send(); want_filtered++;
    f = good_frame(20, 8'h02, 32'd8); f.ip = {8'd169, 8'd254, 8'd75, 8'd10};
    build(f); send(); want_filtered++;
    f = good_frame(20, 8'h02, 32'd9); f.port = 16'h4A33;
    build(f); send(); want_filtered++;
    f = good_frame(20, 8'h02, 32'd10); f.checksum_xor = 16'h0001;
    build(f); send(); want_filtered++;
    f = good_frame(20, 8'h02, 32'd11); f.fragment = 16'h2000;
    build(f); send(); want_filtered++;
    f = good_frame(20, 8'h02, 32'd12); f.fragment = 16'h0001;
    build(f); send(); want_filtered++;
    f = good_frame(20, 8'h02, 32'd13); f.protocol = 8'd6;
    build(f); send(); want_filtered++;
    f = good_frame(20, 8'h02, 32'd14); f.ethertype = 16'h86DD;
    build(f); send(); want_filtered++;
    f = good_frame(20, 8'h02, 32'd15); f.version_ihl = 8'h46;
    build(f); send(); want_filtered++;
    f = good_frame(20, 8'h02, 32'd16); f.udp_length_delta = 16'd1;
    build(f); send(); want_filtered++;
    build(good_frame(0, 8'h02, 32'd29)); short_total_length(); send(); want_filtered++;

    // TRANSPORT
    f = good_frame(20, 8'h02, 32'd17); f.magic = 16'h4A33;
    build(f); send(); want_crc++;
    f = good_frame(20, 8'h02, 32'd18); f.version = 8'd2;
    build(f); send(); want_crc++;
    f = good_frame(20, 8'h02, 32'd19); f.crc_xor = 32'h8000_0000;
    build(f); send(); want_crc++;
    f = good_frame(20, 8'h02, 32'd20); f.length_delta = 16'd1;
    build(f); send(); want_crc++;
    build(good_frame(20, 8'h00, 32'd21)); send(); want_crc++;       // short without LAST
    build(good_frame(0, 8'h02, 32'd22)); send(); want_crc++;        // empty data datagram
    build(good_frame(0, 8'h05, 32'd23)); send(); want_crc++;        // EOFM with FIRST
    build(good_frame(20, 8'h0A, 32'd24)); send(); want_crc++;       // reserved flag
    build(good_frame(1449, 8'h02, 32'd25)); send(); want_crc++;     // too long

    // OVERFLOW
    build(good_frame(1448, 8'h00, 32'd26));
    fork
      send();
      begin
        repeat (300) @(posedge clk);
        fifo_ready = 1'b0;
        repeat (5) @(posedge clk);
        fifo_ready = 1'b1;
      end
    join
    want_overflow++;

    // Back to back, with the shortest gap allowed.
    good(good_frame(1448, 8'h00, 32'd27));
    good(good_frame(600, 8'h02, 32'd28));

    // IN-BAND LINK STATUS
    idle_status = 4'b0000;
    idle(10);
    idle_status = 4'b1101;
    idle(10);
    idle_status = 4'b1011;                // 100 Mb/s counts as down
    idle(10);
    idle_status = 4'b1101;
    idle(10);

    idle(50);
    read_counter(3'd0, count); check("RX_FRAMES", count, want_frames);
    read_counter(3'd1, count); check("RX_FCS_ERRORS", count, want_fcs);
    read_counter(3'd2, count); check("RX_FILTERED", count, want_filtered);
    read_counter(3'd3, count); check("RX_CRC_ERRORS", count, want_crc);
    read_counter(3'd4, count); check("RX_TRUNCATED", count, want_truncated);
    read_counter(3'd5, count); check("RX_OVERFLOW", count, want_overflow);
    if (counter_errors != 0) begin
      $display("ERROR %0d counter reads went backwards", counter_errors);
      errors++;
    end
    if (verdict_errors != 0) begin
      $display("ERROR %0d of %0d transport verdicts not settled at the frame end", verdict_errors, verdict_checks);
      errors++;
    end
    check("link_up falls", 31'(link_falls), 2);
    if (!link_up) begin
      $display("ERROR link_up low at the end");
      errors++;
    end
    if (pending.size() != 0) begin
      $display("ERROR %0d words left uncommitted", pending.size());
      errors++;
    end
    if (commits != want_frames) begin
      $display("ERROR %0d commits, expected %0d", commits, want_frames);
      errors++;
    end
    if (committed.size() != expected.size()) begin
      $display("ERROR %0d words committed, expected %0d", committed.size(), expected.size());
      errors++;
    end else begin
      foreach (expected[i])
        if (committed[i] !== expected[i]) begin
          if (errors < 10)
            $display("ERROR word %0d is %h, expected %h", i, committed[i], expected[i]);
          errors++;
        end
    end

    $display("%0d words in %0d datagrams, %0d aborts", committed.size(), commits, aborts);
    if (errors == 0) $display("PASS tb_rx_port");
    else $display("FAIL tb_rx_port with %0d errors", errors);
    $finish;
  end

endmodule
