// Four-state run of receiver_top: no unknown value on a control output after reset.
`timescale 1ns / 1ps

module xcheck_tb;

  parameter real RUN_US   = 160.0;
  parameter bit  PLANT    = 1'b0;  // force one unknown onto vid_de to show the check failing

  logic        ref_clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        rxc_a = 1'b0, rxc_b = 1'b0;
  logic        spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;

  wire         vid_clk, vid_de, vid_hsync, vid_vsync, spi_miso, irq_n;
  wire  [11:0] vid_data;
  wire  [35:0] sram_a_dq, sram_b_dq;
  wire  [18:0] sram_a_addr;
  wire  [20:0] sram_b_addr;
  wire         sram_a_clk, sram_a_ce_n, sram_a_we_n, sram_a_adv_ld;
  wire         sram_b_clk, sram_b_ce_n, sram_b_we_n, sram_b_adv_ld;
  wire  [3:0]  sram_a_bw_n, sram_b_bw_n;
  wire         txc_a, tx_ctl_a, txc_b, tx_ctl_b;
  wire  [3:0]  txd_a, txd_b;
  wire         mdc_a, mdc_b, mdio_a, mdio_b, phy_reset_a_n, phy_reset_b_n;
  wire         flash_cs_n, flash_mosi;
  wire  [3:0]  led;

  // CLOCKS
  always #20 ref_clk = !ref_clk;
  always #4.0004 rxc_a = !rxc_a;  // -100 ppm
  always #3.9996 rxc_b = !rxc_b;  // +100 ppm

  // PHY IDLE WITH IN-BAND LINK STATUS, SRAMS AT THE PINS
  assign mdio_a = 1'bz;
  assign mdio_b = 1'bz;
  pullup (mdio_a);
  pullup (mdio_b);

  sram_model #(.ADDR_BITS(19)) u_sram_a (.clk(sram_a_clk), .ce_n(sram_a_ce_n), .we_n(sram_a_we_n),
                                         .adv_ld(sram_a_adv_ld), .bw_n(sram_a_bw_n),
                                         .addr(sram_a_addr), .dq(sram_a_dq));
  sram_model #(.ADDR_BITS(21)) u_sram_b (.clk(sram_b_clk), .ce_n(sram_b_ce_n), .we_n(sram_b_we_n),
                                         .adv_ld(sram_b_adv_ld), .bw_n(sram_b_bw_n),
                                         .addr(sram_b_addr), .dq(sram_b_dq));

  receiver_top dut (
    .ref_clk, .reset_n,
    .vid_clk, .vid_data, .vid_de, .vid_hsync, .vid_vsync,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .irq_n,
    .sram_b_dq, .sram_b_addr, .sram_b_clk, .sram_b_ce_n, .sram_b_we_n, .sram_b_adv_ld, .sram_b_bw_n,
    .rgmii_a_rxc(rxc_a), .rgmii_a_rx_ctl(1'b0), .rgmii_a_rxd(4'hD), .rgmii_a_txc(txc_a),
    .rgmii_a_tx_ctl(tx_ctl_a), .rgmii_a_txd(txd_a), .phy_a_mdc(mdc_a), .phy_a_mdio(mdio_a),
    .phy_a_reset_n(phy_reset_a_n), .phy_a_int_n(1'b1),
    .rgmii_b_rxc(rxc_b), .rgmii_b_rx_ctl(1'b0), .rgmii_b_rxd(4'hD), .rgmii_b_txc(txc_b),
    .rgmii_b_tx_ctl(tx_ctl_b), .rgmii_b_txd(txd_b), .phy_b_mdc(mdc_b), .phy_b_mdio(mdio_b),
    .phy_b_reset_n(phy_reset_b_n), .phy_b_int_n(1'b1),
    .sram_a_dq, .sram_a_addr, .sram_a_clk, .sram_a_ce_n, .sram_a_we_n, .sram_a_adv_ld, .sram_a_bw_n,
    .flash_cs_n, .flash_mosi, .flash_miso(1'b1), .led
  );

  // CONTROL OUTPUTS
  // Sampled 50 ps after both edges of the clocks, after the outputs have
  // settled. Icarus does not pass a forced value on to a continuous
  // assignment or an @* process, so a change of a vector is not watched.
  function automatic logic any_unknown();
    return $isunknown(vid_clk) ||
           $isunknown(vid_de) ||
           $isunknown(vid_hsync) ||
           $isunknown(vid_vsync) ||
           $isunknown(sram_a_clk) ||
           $isunknown(sram_a_ce_n) ||
           $isunknown(sram_a_we_n) ||
           $isunknown(sram_a_adv_ld) ||
           $isunknown(sram_a_bw_n) ||
           $isunknown(sram_b_clk) ||
           $isunknown(sram_b_ce_n) ||
           $isunknown(sram_b_we_n) ||
           $isunknown(sram_b_adv_ld) ||
           $isunknown(sram_b_bw_n) ||
           $isunknown(txc_a) ||
           $isunknown(tx_ctl_a) ||
           $isunknown(txc_b) ||
           $isunknown(tx_ctl_b) ||
           $isunknown(irq_n) ||
           $isunknown(dut.spi_miso_enable) ||
           $isunknown(phy_reset_a_n) ||
           $isunknown(phy_reset_b_n) ||
           $isunknown(mdc_a) ||
           $isunknown(mdc_b) ||
           $isunknown(flash_cs_n) ||
           $isunknown(led[0]);
  endfunction

  wire all_out_of_reset = dut.dec_rst_n === 1'b1 && dut.mem_rst_n === 1'b1 && dut.pix_rst_n === 1'b1 &&
                          dut.tx_rst_n === 1'b1;

  logic    armed = 1'b0;
  realtime armed_at;
  int      unknown = 0;
  int      changes = 0;

  // Checking starts one microsecond after the last domain reset ends, so
  // that every I/O register has been loaded from reset logic.
  always @(posedge all_out_of_reset) begin
    #1000;
    if (!armed) begin
      armed    = 1'b1;
      armed_at = $realtime;
      $display("xcheck: every domain out of reset, checking from %0.3f us", $realtime / 1000.0);
    end
  end

  always @(dut.mem_clk or dut.pix_clk or dut.dec_clk) begin
    #0.05;
    changes++;
    if (armed && any_unknown()) begin
      unknown++;
      if (unknown <= 10) $display("xcheck: %0.3f us unknown control output", $realtime / 1000.0);
    end
  end

  initial begin
    #2000 reset_n = 1'b1;
    if (PLANT) begin
      wait (armed);
      #5000 force dut.u_video_io.de_q = 1'bx;
      #20 release dut.u_video_io.de_q;
    end
  end

  initial begin
    #(RUN_US * 1000.0);
    if (!armed) $display("FAIL xcheck: the domains never all left reset in %0.0f us", RUN_US);
    else if (unknown) $display("FAIL xcheck: %0d unknown control values after reset", unknown);
    else $display("PASS xcheck: no unknown control value in %0.1f us after reset, %0d samples",
                  ($realtime - armed_at) / 1000.0, changes);
    $finish;
  end

endmodule
