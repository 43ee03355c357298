// Development testbench of the status reply settings crossing from dec_clk into tx_clk.
`timescale 1ns/1ps
module tb_tx_settings;

  logic dec_clk = 1'b0, tx_clk = 1'b0;
  logic dec_rst_n = 1'b0, tx_rst_n = 1'b0;

  always #5.333 dec_clk = ~dec_clk;
  always #4     tx_clk = ~tx_clk;

  // SETTINGS
  // The register word is laid out as at the top level: CONTROL bit 16, the
  // head's address, then port B's and port A's own addresses.
  typedef struct packed {
    logic        enable;
    logic [47:0] head_mac;
    logic [31:0] head_ip;
    logic [15:0] head_udp_port;
    logic [47:0] mac_b;
    logic [31:0] ip_b;
    logic [15:0] udp_port_b;
    logic [47:0] mac_a;
    logic [31:0] ip_a;
    logic [15:0] udp_port_a;
  } setting_t;

  localparam setting_t RESET_SETTING = '{
    1'b1, 48'h024A_3200_0001, 32'hA9FE_4A01, 16'h4A33,
    48'h024A_3200_000B, 32'hA9FE_4B0A, 16'h4A32, 48'h024A_3200_000A, 32'hA9FE_4A0A, 16'h4A32
  };
  localparam setting_t SETTING_B = '{
    1'b0, 48'h0A0B_0C0D_0E0F, 32'h0A01_0203, 16'hC350,
    48'h0200_0000_2222, 32'h0A09_02C8, 16'h1F91, 48'h0200_0000_1111, 32'h0A01_0264, 16'h1F90
  };
  localparam setting_t SETTING_C = '{
    1'b1, 48'hF2E4_C6A8_8A6C, 32'hC0A8_C84D, 16'h9C41,
    48'h06FF_EE00_0002, 32'hC0A8_CA06, 16'hD432, 48'h06FF_EE00_0001, 32'hC0A8_C905, 16'hD431
  };
  localparam setting_t SETTING_D = '{
    1'b1, 48'h0E00_0000_00D0, 32'hAC10_0001, 16'h5001,
    48'h0E00_0000_00DB, 32'hAC10_00B0, 16'h5003, 48'h0E00_0000_00DA, 32'hAC10_00A0, 16'h5002
  };

  setting_t registers = RESET_SETTING;   // held in dec_clk
  setting_t delivered;                   // in tx_clk
  logic     loaded;

  config_sync #(.WIDTH($bits(setting_t)), .RESET_VALUE(RESET_SETTING)) u_config (
    .src_clk(dec_clk), .src_rst_n(dec_rst_n), .src_value(registers),
    .dst_clk(tx_clk), .dst_rst_n(tx_rst_n), .dst_value(delivered), .dst_loaded(loaded)
  );

  // STATUS REPLIES
  logic [47:0] port_mac [2];
  logic [31:0] port_ip [2];
  logic [15:0] port_udp_port [2];
  logic        report_arrived = 1'b0, report_valid, report_ready;
  logic [15:0] report_frame = '0;
  logic [7:0]  tx_data [2];
  logic [1:0]  tx_enable;

  assign port_mac = '{delivered.mac_a, delivered.mac_b};
  assign port_ip = '{delivered.ip_a, delivered.ip_b};
  assign port_udp_port = '{delivered.udp_port_a, delivered.udp_port_b};

  // Report holding register as at the top level
  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n)           report_valid <= 1'b0;
    else if (report_arrived) report_valid <= 1'b1;
    else if (report_ready)   report_valid <= 1'b0;
  end

  tx_status dut (
    .clk(tx_clk), .rst_n(tx_rst_n), .enable(delivered.enable), .settings_valid(loaded),
    .link_live(2'b11), .head_mac(delivered.head_mac), .head_ip(delivered.head_ip),
    .head_udp_port(delivered.head_udp_port), .port_mac, .port_ip, .port_udp_port,
    .report_valid, .report_ready, .report_frame, .report_degraded(1'b0), .report_skipped(1'b0),
    .report_damage('0), .report_lost_datagrams('0), .report_rolled_back('0), .report_lost_blocks('0),
    .report_latency('0), .tx_data, .tx_enable
  );

  `include "frame_builder.svh"

  // CAPTURE
  byte unsigned captured [2][$][$];
  byte unsigned current [2][$];
  logic [1:0]   was_enabled = '0;

  always @(posedge tx_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (tx_enable[p]) current[p].push_back(tx_data[p]);
      if (was_enabled[p] && !tx_enable[p]) begin
        captured[p].push_back(current[p]);
        current[p].delete();
      end
    end
    was_enabled <= tx_enable;
  end

  // CHECKS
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

  // Each case counts and checks only the replies sent since it began
  int first [2];

  task automatic begin_case;
    for (int p = 0; p < 2; p++) first[p] = captured[p].size();
  endtask

  function automatic int replies();
    return captured[0].size() - first[0] + captured[1].size() - first[1];
  endfunction

  task automatic check_reply(input string name, input int port, input int index, input setting_t want,
                             input logic [15:0] frame);
    byte unsigned line[$];
    byte unsigned body[$];
    logic [19:0]  sum;
    line = captured[port][first[port] + index];
    expect_equal({name, " length"}, line.size(), 86);
    if (line.size() != 86) return;
    for (int i = 8; i < 82; i++) body.push_back(line[i]);
    expect_equal({name, " FCS"}, field(line, 82, 4), {<<8{crc32(body)}});
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += 20'(field(body, i, 2));
    sum = sum[15:0] + sum[19:16];
    sum = sum[15:0] + sum[19:16];
    expect_equal({name, " header checksum"}, sum[15:0], 16'hFFFF);
    expect_equal({name, " destination MAC"}, field(body, 0, 6), want.head_mac);
    expect_equal({name, " source MAC"}, field(body, 6, 6), port == 0 ? want.mac_a : want.mac_b);
    expect_equal({name, " source IP"}, field(body, 26, 4), port == 0 ? want.ip_a : want.ip_b);
    expect_equal({name, " destination IP"}, field(body, 30, 4), want.head_ip);
    expect_equal({name, " source port"}, field(body, 34, 2),
                 port == 0 ? want.udp_port_a : want.udp_port_b);
    expect_equal({name, " destination port"}, field(body, 36, 2), want.head_udp_port);
    expect_equal({name, " frame"}, field(body, 46, 2), frame);
  endtask

  // STIMULUS
  task automatic report(input logic [15:0] frame);
    report_frame   = frame;
    report_arrived = 1'b1;
    @(negedge tx_clk);
    report_arrived = 1'b0;
  endtask

  // The report is seen at the first tx_clk edge after the reset ends.
  task automatic report_after_reset(input logic [15:0] frame);
    @(posedge tx_rst_n);
    report(frame);
  endtask

  task automatic tx_reset(input int cycles);
    @(negedge tx_clk);
    tx_rst_n = 1'b0;
    repeat (cycles) @(negedge tx_clk);
    tx_rst_n = 1'b1;
  endtask

  task automatic write(input setting_t value);
    @(negedge dec_clk);
    registers = value;
  endtask

  initial begin
    // Board reset, registers at their reset values
    repeat (4) @(negedge dec_clk);
    dec_rst_n = 1'b1;
    @(negedge tx_clk);
    tx_rst_n = 1'b1;
    begin_case();
    report(16'd1);
    repeat (400) @(posedge tx_clk);
    expect_equal("replies after the board reset", replies(), 2);
    if (replies() == 2) begin
      check_reply("board reset A", 0, 0, RESET_SETTING, 16'd1);
      check_reply("board reset B", 1, 0, RESET_SETTING, 16'd1);
    end

    // Replies disabled before a tx_clk reset
    write(SETTING_B);
    repeat (100) @(posedge tx_clk);
    begin_case();
    fork
      tx_reset(32);
      report_after_reset(16'd2);
    join
    repeat (400) @(posedge tx_clk);
    expect_equal("replies while disabled after a reset", replies(), 0);

    // Replies enabled and all addresses written during a tx_clk reset
    begin_case();
    fork
      tx_reset(32);
      begin
        repeat (8) @(posedge tx_clk);
        write(SETTING_C);
      end
      report_after_reset(16'd3);
    join
    repeat (400) @(posedge tx_clk);
    expect_equal("replies after a reset with new settings", replies(), 2);
    if (replies() == 2) begin
      check_reply("new settings A", 0, 0, SETTING_C, 16'd3);
      check_reply("new settings B", 1, 0, SETTING_C, 16'd3);
    end

    // New settings while port A's reply is on the line reach port B's reply
    begin_case();
    @(negedge tx_clk);
    report(16'd4);
    wait (tx_enable[0]);
    repeat (20) @(posedge tx_clk);
    write(SETTING_D);
    repeat (400) @(posedge tx_clk);
    expect_equal("replies across a change", replies(), 2);
    if (replies() == 2) begin
      check_reply("change A", 0, 0, SETTING_C, 16'd4);
      check_reply("change B", 1, 0, SETTING_D, 16'd4);
    end

    if (errors == 0) $display("PASS tb_tx_settings");
    else $display("FAIL tb_tx_settings with %0d errors", errors);
    $finish;
  end

endmodule
