// Development testbench of tx_status: decodes both transmit byte streams.
`timescale 1ns/1ps
module tb_tx_status;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enable = 1'b1;
  logic        settings_valid = 1'b1;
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

  // ADDRESS SETTINGS
  // Setting 0 holds the reset values of the registers.
  typedef struct {
    logic [47:0] head_mac;
    logic [31:0] head_ip;
    logic [15:0] head_udp_port;
    logic [47:0] port_mac [2];
    logic [31:0] port_ip [2];
    logic [15:0] port_udp_port [2];
  } setting_t;

  setting_t settings [3];
  setting_t setting;

  initial begin
    settings[0].head_mac = 48'h024A_3200_0001;
    settings[0].head_ip = {8'd169, 8'd254, 8'd74, 8'd1};
    settings[0].head_udp_port = 16'h4A33;
    settings[0].port_mac = '{48'h024A_3200_000A, 48'h024A_3200_000B};
    settings[0].port_ip = '{{8'd169, 8'd254, 8'd74, 8'd10}, {8'd169, 8'd254, 8'd75, 8'd10}};
    settings[0].port_udp_port = '{16'h4A32, 16'h4A32};
    settings[1].head_mac = 48'h0A0B_0C0D_0E0F;
    settings[1].head_ip = {8'd10, 8'd1, 8'd2, 8'd3};
    settings[1].head_udp_port = 16'hC350;
    settings[1].port_mac = '{48'h0200_0000_1111, 48'h0200_0000_2222};
    settings[1].port_ip = '{{8'd10, 8'd1, 8'd2, 8'd100}, {8'd10, 8'd9, 8'd2, 8'd200}};
    settings[1].port_udp_port = '{16'h1F90, 16'h1F91};
    settings[2].head_mac = 48'hF2E4_C6A8_8A6C;
    settings[2].head_ip = {8'd192, 8'd168, 8'd200, 8'd77};
    settings[2].head_udp_port = 16'h9C41;
    settings[2].port_mac = '{48'h06FF_EE00_0001, 48'h06FF_EE00_0002};
    settings[2].port_ip = '{{8'd192, 8'd168, 8'd201, 8'd5}, {8'd192, 8'd168, 8'd202, 8'd6}};
    settings[2].port_udp_port = '{16'hD431, 16'hD432};
    setting = settings[0];
  end

  assign port_mac = setting.port_mac;
  assign port_ip = setting.port_ip;
  assign port_udp_port = setting.port_udp_port;

  tx_status dut (
    .clk, .rst_n, .enable, .settings_valid, .link_live,
    .head_mac(setting.head_mac), .head_ip(setting.head_ip), .head_udp_port(setting.head_udp_port),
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
                             input logic [31:0] seed, input int used = 0);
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
    expect_equal("destination MAC", field(body, 0, 6), settings[used].head_mac);
    expect_equal("source MAC", field(body, 6, 6), settings[used].port_mac[port]);
    expect_equal("EtherType", field(body, 12, 2), 16'h0800);
    expect_equal("IPv4 start", field(body, 14, 2), 16'h4500);
    expect_equal("total length", field(body, 16, 2), 60);
    expect_equal("protocol", body[23], 17);
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += 20'(field(body, i, 2));
    sum = sum[15:0] + sum[19:16];
    sum = sum[15:0] + sum[19:16];
    expect_equal("header checksum", sum[15:0], 16'hFFFF);
    expect_equal("source IP", field(body, 26, 4), settings[used].port_ip[port]);
    expect_equal("destination IP", field(body, 30, 4), settings[used].head_ip);
    expect_equal("source port", field(body, 34, 2), settings[used].port_udp_port[port]);
    expect_equal("destination port", field(body, 36, 2), settings[used].head_udp_port);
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

  task automatic offer(input logic [31:0] seed, input logic degraded, input logic skipped);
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
  endtask

  task automatic taken;
    do @(posedge clk); while (!report_ready);
    @(negedge clk);
    report_valid = 1'b0;
  endtask

  task automatic report(input logic [31:0] seed, input logic degraded, input logic skipped);
    offer(seed, degraded, skipped);
    taken();
  endtask

  // The unit leaves reset with the reset values on its setting inputs, as
  // config_sync gives them, and the written ones arrive later.
  task automatic domain_reset;
    @(negedge clk);
    rst_n = 1'b0;
    settings_valid = 1'b0;
    setting = settings[0];
    enable = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  function automatic int replies();
    return captured[0].size() + captured[1].size();
  endfunction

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

    // SETTINGS DURING A REPLY
    // Port A's reply keeps the setting it started with, and port B's reply,
    // which starts after the change, carries the new one whole.
    report(32'h5EED_0001, 1'b0, 1'b0);
    wait (tx_enable[0]);
    repeat (30) @(negedge clk);
    setting = settings[1];
    repeat (300) @(posedge clk);
    expect_equal("replies across a change", replies(), 9);
    if (replies() == 9) begin
      check_frame(0, 4, 8'h00, 32'h5EED_0001, 0);
      check_frame(1, 3, 8'h00, 32'h5EED_0001, 1);
    end

    // A change in the first cycles of the checksum, before any byte is sent
    setting = settings[0];
    report(32'h5EED_0002, 1'b1, 1'b0);
    @(negedge clk);
    setting = settings[2];
    repeat (300) @(posedge clk);
    expect_equal("replies after an early change", replies(), 11);
    if (replies() == 11) begin
      check_frame(0, 5, 8'h01, 32'h5EED_0002, 0);
      check_frame(1, 4, 8'h01, 32'h5EED_0002, 2);
    end

    // SETTINGS AFTER A RESET
    // A report that comes before the first settings waits for them, and the
    // enable and addresses that arrive decide its replies.
    domain_reset();
    offer(32'h5EED_0003, 1'b0, 1'b0);
    repeat (60) @(posedge clk);
    expect_equal("report taken before the settings", report_ready, 0);
    expect_equal("replies before the settings", replies(), 11);
    @(negedge clk);
    enable = 1'b0;
    setting = settings[1];
    settings_valid = 1'b1;
    taken();
    repeat (300) @(posedge clk);
    expect_equal("replies while disabled after a reset", replies(), 11);

    domain_reset();
    offer(32'h5EED_0004, 1'b0, 1'b1);
    repeat (20) @(posedge clk);
    @(negedge clk);
    setting = settings[2];
    settings_valid = 1'b1;
    taken();
    repeat (300) @(posedge clk);
    expect_equal("replies after a reset", replies(), 13);
    if (replies() == 13) begin
      check_frame(0, 6, 8'h02, 32'h5EED_0004, 2);
      check_frame(1, 5, 8'h02, 32'h5EED_0004, 2);
    end

    if (errors == 0) $display("PASS tb_tx_status");
    else $display("FAIL tb_tx_status with %0d errors", errors);
    $finish;
  end

endmodule
