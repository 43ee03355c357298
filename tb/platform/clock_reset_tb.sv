`timescale 1ns / 1ps

module clock_reset_tb;

  logic       ref_clk = 0, reset_n = 0;
  logic       rx_a_clk = 0, rx_b_clk = 0;
  bit         rx_a_run = 1, rx_b_run = 1;
  logic [4:0] soft_reset = '0;
  logic [1:0] link_down = '0;
  logic [1:0] rx_flush_ack = '0;

  logic       mem_clk, sram_rd_clk, dec_clk, tx_clk, pix_clk;
  logic       mem_rst_n, dec_rst_n, tx_rst_n, pix_rst_n, rx_a_rst_n, rx_b_rst_n;
  logic [1:0] rx_in_reset, rx_clock_running, rx_port_in_reset;
  logic       pll0_locked, pll1_locked, mem_in_reset, pix_in_reset, tx_in_reset;

  clock_reset #(.SRAM_READ_PHASE(13)) dut (
    .ref_clk, .reset_n, .rx_a_clk, .rx_b_clk, .mem_clk, .sram_rd_clk, .dec_clk, .tx_clk, .pix_clk,
    .mem_rst_n, .dec_rst_n, .tx_rst_n, .pix_rst_n, .rx_a_rst_n, .rx_b_rst_n, .soft_reset,
    .link_down, .rx_in_reset, .rx_flush_ack, .pll0_locked, .pll1_locked, .rx_clock_running,
    .rx_port_in_reset, .mem_in_reset, .pix_in_reset, .tx_in_reset
  );

  // CLOCKS
  real rx_a_half = 4.0, rx_b_half = 4.0;

  always #20 ref_clk = ~ref_clk;
  always #(rx_a_half) if (rx_a_run) rx_a_clk = ~rx_a_clk;
  always #(rx_b_half) if (rx_b_run) rx_b_clk = ~rx_b_clk;

  initial forever begin
    #(2003);
    rx_a_half = 4.0 * (1.0 + (int'($urandom % 201) - 100) * 1e-6);
    rx_b_half = 4.0 * (1.0 + (int'($urandom % 201) - 100) * 1e-6);
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("%0t ERROR %s", $realtime, message);
  endtask

  // The merge stand-in acknowledges a port reset 1 us after it starts.
  int drain_cycles [2] = '{0, 0};

  for (genvar p = 0; p < 2; p++) begin : g_merge
    always @(posedge mem_clk) begin
      if (!rx_in_reset[p]) begin
        drain_cycles[p] <= 0;
        rx_flush_ack[p] <= 0;
      end else begin
        drain_cycles[p] <= drain_cycles[p] + 1;
        if (drain_cycles[p] >= 150) rx_flush_ack[p] <= 1;
      end
    end
  end

  task automatic check_period(input string name, input real period, input real expected);
    if (period < 0.999 * 1000.0 / expected || period > 1.001 * 1000.0 / expected)
      fail($sformatf("%s period %.4f ns, expected %.4f ns", name, period, 1000.0 / expected));
  endtask

  task automatic check_window(input string name, input real elapsed, input real earliest,
                              input real latest);
    if (elapsed < earliest || elapsed > latest)
      fail($sformatf("%s released after %.2f us, expected %.2f to %.2f us", name, elapsed / 1000.0,
                     earliest / 1000.0, latest / 1000.0));
  endtask

  `define MEASURE(name, clock, expected) \
    begin \
      realtime first; \
      @(posedge clock) first = $realtime; \
      repeat (100) @(posedge clock); \
      check_period(name, ($realtime - first) / 100.0, expected); \
    end

  // Time from now to the release of a reset, checked against a window.
  `define EXPECT_RELEASE(name, reset, earliest, latest) \
    begin \
      realtime start; \
      start = $realtime; \
      wait (reset === 1'b1); \
      check_window(name, $realtime - start, earliest, latest); \
    end

  task automatic request_soft_reset(input int bit_index);
    @(posedge dec_clk) soft_reset[bit_index] <= 1;
    @(posedge dec_clk) soft_reset[bit_index] <= 0;
  endtask

  realtime edge_time;

  initial begin
    #2_000_000;
    $display("clock_reset_tb: time-out, %0d errors", errors);
    $fatal(1, "FAIL");
  end

  initial begin
    #1000 reset_n = 1;
    wait (pll0_locked && pll1_locked);
    wait (mem_rst_n && dec_rst_n && tx_rst_n && pix_rst_n);

    // Frequencies and the read capture phase
    `MEASURE("mem_clk", mem_clk, 150.0)
    `MEASURE("dec_clk", dec_clk, 93.75)
    `MEASURE("tx_clk", tx_clk, 125.0)
    `MEASURE("pix_clk", pix_clk, 78.125)
    @(posedge mem_clk) edge_time = $realtime;
    @(posedge sram_rd_clk);
    if ($realtime - edge_time < 2.12 || $realtime - edge_time > 2.22)
      fail($sformatf("sram_rd_clk %.3f ns after mem_clk", $realtime - edge_time));

    $display("%0t clocks checked", $realtime);

    // Ports leave reset after the acknowledgement and 100 us of clock.
    fork
      `EXPECT_RELEASE("rx_a after power-up", rx_a_rst_n, 0, 110_000)
      `EXPECT_RELEASE("rx_b after power-up", rx_b_rst_n, 0, 110_000)
    join
    if (rx_clock_running !== 2'b11) fail("receive clocks not reported running");

    $display("%0t ports out of reset", $realtime);

    // Receive clock A stops for 5 us: only port A resets.
    rx_a_run = 0;
    #2500;
    if (rx_a_rst_n !== 1'b0) fail("rx_a not in reset 2.5 us after its clock stopped");
    if (rx_b_rst_n !== 1'b1 || mem_rst_n !== 1'b1) fail("another domain reset with rx_a");
    #2500;
    if (rx_clock_running[0] !== 1'b0) fail("stopped clock reported running");
    rx_a_run = 1;
    `EXPECT_RELEASE("rx_a after its clock returned", rx_a_rst_n, 100_000, 102_000)

    $display("%0t clock stop checked", $realtime);

    // Link B down for 10 us
    @(posedge dec_clk) link_down[1] <= 1;
    #500;
    if (rx_b_rst_n !== 1'b0) fail("rx_b not in reset 500 ns after link down");
    #9500;
    @(posedge dec_clk) link_down[1] <= 0;
    `EXPECT_RELEASE("rx_b after link up", rx_b_rst_n, 0, 2_000)

    // Soft resets of the other domains, each alone
    request_soft_reset(2);
    #100;
    if (mem_rst_n !== 1'b0) fail("mem_clk soft reset not asserted");
    if (rx_a_rst_n !== 1'b1 || rx_b_rst_n !== 1'b1 || tx_rst_n !== 1'b1 || pix_rst_n !== 1'b1)
      fail("mem_clk soft reset reached another domain");
    `EXPECT_RELEASE("mem_clk after soft reset", mem_rst_n, 0, 500)
    request_soft_reset(3);
    #200;
    if (pix_rst_n !== 1'b0) fail("pix_clk soft reset not asserted");
    `EXPECT_RELEASE("pix_clk after soft reset", pix_rst_n, 0, 1_000)
    request_soft_reset(4);
    #200;
    if (tx_rst_n !== 1'b0) fail("tx_clk soft reset not asserted");
    `EXPECT_RELEASE("tx_clk after soft reset", tx_rst_n, 0, 1_000)
    request_soft_reset(0);
    #200;
    if (rx_a_rst_n !== 1'b0) fail("rx_a soft reset not asserted");
    `EXPECT_RELEASE("rx_a after soft reset", rx_a_rst_n, 0, 3_000)

    // Board reset resets every domain at once.
    #1000 reset_n = 0;
    #1;
    if ({mem_rst_n, dec_rst_n, tx_rst_n, pix_rst_n} !== 4'b0) fail("board reset not asynchronous");
    #500 reset_n = 1;
    wait (dec_rst_n && mem_rst_n);
    #1000;
    $display("clock_reset_tb: %0d errors", errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
