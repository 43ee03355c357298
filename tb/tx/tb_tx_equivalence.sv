// Development testbench that runs tx_status beside a reference copy on random reports.
`timescale 1ns/1ps
module tb_tx_equivalence;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enable = 1'b1;
  logic [1:0]  link_live = 2'b11;
  logic [47:0] head_mac = 48'h024A_3200_0001;
  logic [31:0] head_ip = {8'd169, 8'd254, 8'd74, 8'd1};
  logic [15:0] head_udp_port = 16'h4A33;
  logic [47:0] port_mac [2];
  logic [31:0] port_ip [2];
  logic [15:0] port_udp_port [2];
  logic        report_valid = 1'b0;
  logic [15:0] report_frame = '0;
  logic        report_degraded = 1'b0, report_skipped = 1'b0;
  logic [35:0] report_damage = '0;
  logic [31:0] report_lost_datagrams = '0, report_rolled_back = '0;
  logic [31:0] report_lost_blocks = '0, report_latency = '0;

  logic        ready, reference_ready;
  logic [7:0]  tx_data [2], reference_data [2];
  logic [1:0]  tx_enable, reference_enable;

  initial begin
    port_mac[0] = 48'h024A_3200_000A;
    port_mac[1] = 48'h024A_3200_000B;
    port_ip[0] = {8'd169, 8'd254, 8'd74, 8'd10};
    port_ip[1] = {8'd169, 8'd254, 8'd75, 8'd10};
    port_udp_port[0] = 16'h4A32;
    port_udp_port[1] = 16'h4A34;
  end

  // The reference has no settings_valid and takes reports at once
  tx_status dut (
    .clk, .rst_n, .enable, .settings_valid(1'b1), .link_live, .head_mac, .head_ip, .head_udp_port,
    .port_mac, .port_ip, .port_udp_port,
    .report_valid, .report_ready(ready), .report_frame, .report_degraded, .report_skipped,
    .report_damage, .report_lost_datagrams, .report_rolled_back, .report_lost_blocks,
    .report_latency, .tx_data, .tx_enable
  );

  reference_tx_status reference (
    .clk, .rst_n, .enable, .link_live, .head_mac, .head_ip, .head_udp_port,
    .port_mac, .port_ip, .port_udp_port,
    .report_valid, .report_ready(reference_ready), .report_frame, .report_degraded, .report_skipped,
    .report_damage, .report_lost_datagrams, .report_rolled_back, .report_lost_blocks,
    .report_latency, .tx_data(reference_data), .tx_enable(reference_enable)
  );

  always #4 clk = ~clk;

  // COMPARE
  // Ready and both enables must match in every cycle, and the line bytes
  // whenever their port is enabled.
  int differences = 0, bytes = 0, replies = 0;
  logic [1:0] was_enabled = '0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 2; p++) begin
        bytes   += int'(tx_enable[p]);
        replies += int'(tx_enable[p] && !was_enabled[p]);
      end
      if (ready !== reference_ready || tx_enable !== reference_enable ||
          (reference_enable[0] && tx_data[0] !== reference_data[0]) ||
          (reference_enable[1] && tx_data[1] !== reference_data[1])) begin
        if (differences < 10)
          $display("ERROR at %0t ns: ready %b/%b enable %b/%b data %h %h / %h %h", $time, ready,
                   reference_ready, tx_enable, reference_enable, tx_data[0], tx_data[1],
                   reference_data[0], reference_data[1]);
        differences++;
      end
    end
    was_enabled <= tx_enable;
  end

  // REPORTS
  initial begin
    int seed, reports;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("reports=%d", reports)) reports = 2000;
    void'($urandom(seed));

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int n = 0; n < reports; n++) begin
      @(negedge clk);
      link_live = $urandom_range(0, 7) == 0 ? 2'($urandom) : 2'b11;
      enable = $urandom_range(0, 15) != 0;
      if ($urandom_range(0, 31) == 0) begin
        port_ip[$urandom_range(0, 1)] = $urandom;
        port_mac[$urandom_range(0, 1)] = {$urandom, $urandom};
        head_ip = $urandom;
      end
      report_valid = 1'b1;
      report_frame = 16'($urandom);
      report_degraded = 1'($urandom);
      report_skipped = 1'($urandom);
      report_damage = {4'($urandom), $urandom};
      report_lost_datagrams = $urandom;
      report_rolled_back = $urandom;
      report_lost_blocks = $urandom;
      report_latency = $urandom;
      do @(posedge clk); while (!reference_ready);
      @(negedge clk);
      report_valid = 1'b0;
      // Settings change only between replies, because a reply now keeps the
      // addresses it started with and the reference reads them live
      while (tx_enable != 2'b00 || reference_enable != 2'b00 || !reference_ready) @(negedge clk);
      repeat ($urandom_range(0, 20)) @(negedge clk);
    end
    repeat (300) @(negedge clk);

    $display("%0d reports, %0d replies, %0d bytes, %0d cycles with a difference", reports, replies, bytes,
             differences);
    if (differences == 0 && replies > 0) $display("PASS tb_tx_equivalence");
    else $display("FAIL tb_tx_equivalence");
    $finish;
  end

endmodule
