// Development testbench of tx_status: decodes both transmit byte streams.
`timescale 1ns/1ps
module tb_tx_status;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enable = 1'b1;
  logic [1:0]  link_live = 2'b11;
  logic [47:0] port_mac [2];
  logic [31:0] port_ip [2];
  logic [15:0] port_udp_port [2];
  logic        report_valid = 1'b0, report_ready;
  logic [15:0] report_frame = '0;
  logic        report_degraded = 1'b0, report_skipped = 1'b0;
  logic [35:0] report_damage = '0;
  logic [31:0] report_lost_datagrams = '0, report_rolled_back = '0;
  logic [31:0] report_lost_blocks = '0, report_latency = '0;
  logic [7:0]  tx_data [2];
  logic [1:0]  tx_enable;

  assign port_mac[0] = 48'h024A_3200_000A;
  assign port_mac[1] = 48'h024A_3200_000B;
  assign port_ip[0]  = {8'd169, 8'd254, 8'd74, 8'd10};
  assign port_ip[1]  = {8'd169, 8'd254, 8'd75, 8'd10};
  assign port_udp_port[0] = 16'h4A32;
  assign port_udp_port[1] = 16'h4A32;

  tx_status dut (
    .clk, .rst_n, .enable, .settings_valid(1'b1), .link_live,
    .head_mac(48'h024A_3200_0001), .head_ip({8'd169, 8'd254, 8'd74, 8'd1}),
    .head_udp_port(16'h4A33),
    .port_mac, .port_ip, .port_udp_port,
    .report_valid, .report_ready, .report_frame, .report_degraded, .report_skipped,
    .report_damage, .report_lost_datagrams, .report_rolled_back, .report_lost_blocks,
    .report_latency, .tx_data, .tx_enable
  );

  always #4 clk = ~clk;

  `include "frame_builder.svh"

  // CAPTURE
  byte unsigned captured [2][$][$];
  byte unsigned current [2][$];
  logic [1:0]   was_enabled = '0;

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (tx_enable[p]) current[p].push_back(tx_data[p]);
      if (was_enabled[p] && !tx_enable[p]) begin
        captured[p].push_back(current[p]);
        current[p].delete();
      end
    end
    was_enabled <= tx_enable;
  end

  int errors = 0;

  task automatic expect_equal(input string name, input longint got, input longint want);
    if (got != want) begin
      $display("ERROR %s is %h, expected %h", name, got, want);
      errors++;
    end
  endtask

  function automatic longint field(input byte unsigned bytes[$], input int start, input int count);
    longint value = 0;
    for (int i = 0; i < count; i++) value = (value << 8) | bytes[start + i];
    return value;
  endfunction

  task automatic check_frame(input int port, input int index, input logic [7:0] flags,
                             input logic [31:0] seed);
    byte unsigned line[$];
    byte unsigned body[$];
    logic [19:0]  sum;
    line = captured[port][index];
    expect_equal("length", line.size(), 86);
    if (line.size() != 86) return;
    for (int i = 0; i < 7; i++) expect_equal("preamble", line[i], 8'h55);
    expect_equal("SFD", line[7], 8'hD5);
    for (int i = 8; i < 82; i++) body.push_back(line[i]);
    expect_equal("FCS", field(line, 82, 4),
                 {<<8{crc32(body)}});
    expect_equal("destination MAC", field(body, 0, 6), 48'h024A_3200_0001);
    expect_equal("source MAC", field(body, 6, 6), port_mac[port]);
    expect_equal("EtherType", field(body, 12, 2), 16'h0800);
    expect_equal("IPv4 start", field(body, 14, 2), 16'h4500);
    expect_equal("total length", field(body, 16, 2), 60);
    expect_equal("protocol", body[23], 17);
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += 20'(field(body, i, 2));
    sum = sum[15:0] + sum[19:16];
    sum = sum[15:0] + sum[19:16];
    expect_equal("header checksum", sum[15:0], 16'hFFFF);
    expect_equal("source IP", field(body, 26, 4), port_ip[port]);
    expect_equal("destination IP", field(body, 30, 4), {8'd169, 8'd254, 8'd74, 8'd1});
    expect_equal("source port", field(body, 34, 2), 16'h4A32);
    expect_equal("destination port", field(body, 36, 2), 16'h4A33);
    expect_equal("UDP length", field(body, 38, 2), 40);
    expect_equal("magic", field(body, 42, 2), 16'h4A33);
    expect_equal("version", body[44], 1);
    expect_equal("flags", body[45], flags);
    expect_equal("frame", field(body, 46, 2), seed[15:0]);
    expect_equal("reserved 6", field(body, 48, 2), 0);
    expect_equal("damage", field(body, 50, 5), {4'd0, seed, seed[3:0]});
    expect_equal("reserved 13", field(body, 55, 3), 0);
    expect_equal("lost datagrams", field(body, 58, 4), seed + 1);
    expect_equal("rolled back", field(body, 62, 4), seed + 2);
    expect_equal("lost blocks", field(body, 66, 4), seed + 3);
    expect_equal("latency", field(body, 70, 4), seed + 4);
  endtask

  task automatic report(input logic [31:0] seed, input logic degraded, input logic skipped);
    @(negedge clk);
    report_valid = 1'b1;
    report_frame = seed[15:0];
    report_degraded = degraded;
    report_skipped = skipped;
    report_damage = {seed, seed[3:0]};
    report_lost_datagrams = seed + 1;
    report_rolled_back = seed + 2;
    report_lost_blocks = seed + 3;
    report_latency = seed + 4;
    do @(posedge clk); while (!report_ready);
    @(negedge clk);
    report_valid = 1'b0;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    report(32'h1234_5678, 1'b0, 1'b0);
    report(32'h0000_0001, 1'b1, 1'b1);
    link_live = 2'b01;
    report(32'hCAFE_F00D, 1'b1, 1'b0);
    enable = 1'b0;
    link_live = 2'b11;
    report(32'h0BAD_0BAD, 1'b0, 1'b0);
    enable = 1'b1;
    report(32'h0000_0042, 1'b0, 1'b1);
    repeat (300) @(posedge clk);

    expect_equal("port A replies", captured[0].size(), 4);
    expect_equal("port B replies", captured[1].size(), 3);
    if (captured[0].size() == 4 && captured[1].size() == 3) begin
      check_frame(0, 0, 8'h00, 32'h1234_5678);
      check_frame(1, 0, 8'h00, 32'h1234_5678);
      check_frame(0, 1, 8'h03, 32'h0000_0001);
      check_frame(1, 1, 8'h03, 32'h0000_0001);
      check_frame(0, 2, 8'h05, 32'hCAFE_F00D);
      check_frame(0, 3, 8'h02, 32'h0000_0042);
      check_frame(1, 2, 8'h02, 32'h0000_0042);
    end

    if (errors == 0) $display("PASS tb_tx_status");
    else $display("FAIL tb_tx_status with %0d errors", errors);
    $finish;
  end

endmodule
