// Directed testbench of the link state of one port and its link drop counter.
`timescale 1ns/1ps
module tb_link_state;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        port_enable = 1'b1;
  logic        phy_reset = 1'b0;
  logic        soft_reset;
  logic        link_up;
  logic        port_in_reset = 1'b1;
  logic        clock_running = 1'b0;
  logic        link_down, link_live, link_up_last;
  logic [30:0] link_drops;

  link_state dut (.*);

  always #5.333 clk = ~clk;

  int errors = 0;
  int cases = 0;

  // PORT MODEL
  // The synchronized signals follow the delays of the top level in dec_clk
  // cycles: a reset request reaches port_in_reset after 4 cycles and clears
  // link_up 2 cycles later, and the port leaves reset 40 cycles after the
  // request ends. A link loss request lasts as long as link_down.
  logic soft_request = 1'b0;
  logic phy_link = 1'b1;          // in-band status the PHY sends
  logic clock_alive = 1'b1;
  logic async_drop = 1'b0;        // link_up cleared by the asynchronous port reset
  logic model_link = 1'b0;
  int   request_age = 0;
  int   quiet_age = 0;
  logic direct = 1'b0;            // the test drives port_in_reset and the link itself

  assign link_up = model_link && !async_drop;
  assign soft_reset = soft_request && request_age == 0;   // the register bus pulse

  always @(posedge clk) begin
    if (rst_n && !direct) begin
      if (link_down || soft_request || !clock_alive) begin
        request_age <= request_age + 1;
        quiet_age   <= 0;
        if (request_age == 3) port_in_reset <= 1'b1;
        if (request_age == 5) model_link <= 1'b0;
      end else begin
        request_age <= 0;
        quiet_age   <= quiet_age + 1;
        if (quiet_age == 40) port_in_reset <= 1'b0;
        if (quiet_age >= 48 && !port_in_reset) model_link <= phy_link;
        else if (!phy_link) model_link <= 1'b0;
      end
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic expect_drops(input string name, input int expected);
    cases++;
    if (link_drops !== 31'(expected)) begin
      $display("ERROR %s: RX_LINK_DROPS %0d, expected %0d", name, link_drops, expected);
      errors++;
    end else begin
      $display("case %s: RX_LINK_DROPS %0d", name, link_drops);
    end
  endtask

  // A stopped clock drops the port at once, so link_up falls with the clock
  // watch, offset by skew cycles (negative when link_up falls first).
  task automatic clock_stop(input int skew);
    if (skew < 0) begin
      async_drop = 1'b1;
      cycles(-skew);
    end
    clock_running = 1'b0;
    clock_alive   = 1'b0;
    if (skew >= 0) begin
      cycles(skew);
      async_drop = 1'b1;
    end
    cycles(200);
  endtask

  task automatic clock_start();
    clock_running = 1'b1;
    clock_alive   = 1'b1;
    async_drop    = 1'b0;
    cycles(120);
  endtask

  // PHY_CONTROL holds the PHY for 24 us. The hold reaches port_in_reset after
  // 4 cycles, and the PHY drops its in-band link on its own, offset cycles
  // from that (negative when first). Its clock keeps running, and it links
  // again 5 us after the release.
  task automatic phy_hold(input int offset);
    direct = 1'b1;
    phy_reset = 1'b1;
    cycles(4 + (offset < 0 ? offset : 0));
    if (offset < 0) begin
      model_link = 1'b0;
      cycles(-offset);
    end
    port_in_reset = 1'b1;
    if (offset >= 0) begin
      cycles(offset);
      model_link = 1'b0;
    end
    cycles(2250 - 4 - (offset > 0 ? offset : 0));
    phy_reset = 1'b0;
    cycles(40);
    port_in_reset = 1'b0;
    cycles(429);
    model_link = 1'b1;
    direct = 1'b0;
    cycles(120);
  endtask

  // SOFT_RESET of the port with link_up falling offset cycles after
  // port_in_reset rises (negative when it falls first). Both synchronizers
  // run from other clocks, so either edge can be seen first.
  task automatic soft_reset_edges(input int offset);
    direct = 1'b1;
    if (offset < 0) begin
      model_link = 1'b0;
      cycles(-offset);
    end
    port_in_reset = 1'b1;
    if (offset >= 0) begin
      cycles(offset);
      model_link = 1'b0;
    end
    cycles(40);
    port_in_reset = 1'b0;
    cycles(8);
    model_link = 1'b1;
    direct = 1'b0;
    cycles(120);
  endtask

  // Each case alone, so that one miscount does not move the others.
  task automatic holds();
    int baseline;
    for (int offset = -3; offset <= 2; offset++) begin
      baseline = link_drops;
      phy_hold(offset);
      expect_drops($sformatf("PHY held 24 us, link lost %0d cycles from port_in_reset", offset), baseline);
    end
    for (int offset = -2; offset <= 2; offset++) begin
      baseline = link_drops;
      soft_reset_edges(offset);
      expect_drops($sformatf("SOFT_RESET, link_up falls %0d cycles from port_in_reset", offset), baseline);
    end
    if (errors == 0 && cases == 12) $display("PASS tb_link_state holds");
    else $display("FAIL tb_link_state holds: %0d errors in %0d cases", errors, cases);
  endtask

  // LINK DOWN PULSE
  int link_down_cycles = 0;
  always @(posedge clk) if (rst_n && port_enable && !phy_reset && link_down) link_down_cycles++;

  initial begin
    cycles(5);
    rst_n = 1'b1;

    // BOARD RESET
    cycles(3);
    clock_running = 1'b1;
    cycles(1200);
    expect_drops("start after the board reset", 0);
    if (!link_up || !link_live) begin
      $display("ERROR link not live after the start");
      errors++;
    end
    if ($test$plusargs("holds")) begin
      holds();
      $finish;
    end

    // IN-BAND LINK LOSS
    phy_link = 1'b0;
    cycles(200);
    expect_drops("in-band link loss", 1);
    if (link_down_cycles != 4) begin
      $display("ERROR link loss held link_down %0d cycles, expected 4", link_down_cycles);
      errors++;
    end
    phy_link = 1'b1;
    cycles(120);
    expect_drops("link back", 1);

    // CLOCK STOPS, link_up falling before, with and after the clock watch
    for (int skew = -1; skew <= 2; skew++) begin
      clock_stop(skew);
      expect_drops($sformatf("clock stop, link_up skew %0d", skew), 2 + skew + 1);
      clock_start();
    end
    expect_drops("clock back", 5);

    // CONTROLLER ACTIONS
    port_enable = 1'b0;
    cycles(200);
    port_enable = 1'b1;
    cycles(120);
    expect_drops("port disabled in CONTROL", 5);

    soft_request = 1'b1;
    cycles(4);
    soft_request = 1'b0;
    cycles(120);
    expect_drops("soft reset of the port", 5);

    // A PHY held in reset stops its clock, which restarts some time after the hold.
    phy_reset = 1'b1;
    cycles(30);
    clock_stop(0);
    phy_reset = 1'b0;
    cycles(50);
    expect_drops("PHY held in PHY_CONTROL, clock stopped", 5);
    clock_start();
    expect_drops("PHY released, clock back", 5);

    phy_reset = 1'b1;
    cycles(200);
    phy_reset = 1'b0;
    cycles(120);
    expect_drops("PHY held in PHY_CONTROL, clock running", 5);

    // A clock stop while the port is disabled is still a fault of the link.
    port_enable = 1'b0;
    cycles(100);
    clock_stop(0);
    clock_start();
    port_enable = 1'b1;
    cycles(120);
    expect_drops("clock stop of a disabled port", 6);

    // A fall right after the port leaves reset is the reset's own.
    soft_request = 1'b1;
    cycles(4);
    soft_request = 1'b0;
    wait (!port_in_reset);
    wait (link_up);
    cycles(1);
    phy_link = 1'b0;
    cycles(200);
    expect_drops("link_up low as the port leaves reset", 6);
    phy_link = 1'b1;
    cycles(1200);

    // The clear of link_up can reach dec_clk ahead of port_in_reset, and
    // only the SOFT_RESET pulse itself then marks the fall as the reset's.
    soft_request = 1'b1;
    cycles(2);
    async_drop = 1'b1;
    cycles(2);
    soft_request = 1'b0;
    cycles(60);
    async_drop = 1'b0;
    cycles(1200);
    expect_drops("SOFT_RESET, link_up falling ahead of port_in_reset", 6);

    // SATURATION
    force dut.link_drops = 31'h7FFF_FFFE;
    cycles(1);
    release dut.link_drops;
    phy_link = 1'b0;
    cycles(200);
    phy_link = 1'b1;
    cycles(120);
    clock_stop(0);
    clock_start();
    expect_drops("saturation", 32'h7FFF_FFFF);

    if (errors == 0 && cases == 17) $display("PASS tb_link_state");
    else $display("FAIL tb_link_state: %0d errors in %0d cases", errors, cases);
    $finish;
  end

endmodule
