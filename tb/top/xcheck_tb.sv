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

  // JUDGED OUTPUTS
  // Every output is judged at every sample, except that a data bus is judged
  // only while its own qualifier marks it valid. SRAM write data is judged by
  // the SRAM models, per enabled byte lane, and read data comes from them.
  localparam int QUALIFIED = 7;

  int qualified_samples [QUALIFIED];

  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(vid_clk)) names = {names, " vid_clk"};
    if ($isunknown(vid_de)) names = {names, " vid_de"};
    if ($isunknown(vid_hsync)) names = {names, " vid_hsync"};
    if ($isunknown(vid_vsync)) names = {names, " vid_vsync"};
    if ($isunknown(dut.spi_miso_enable)) names = {names, " spi_miso_enable"};
    if ($isunknown(irq_n)) names = {names, " irq_n"};
    if ($isunknown(sram_a_clk)) names = {names, " sram_a_clk"};
    if ($isunknown(sram_a_ce_n)) names = {names, " sram_a_ce_n"};
    if ($isunknown(sram_a_we_n)) names = {names, " sram_a_we_n"};
    if ($isunknown(sram_a_adv_ld)) names = {names, " sram_a_adv_ld"};
    if ($isunknown(sram_a_bw_n)) names = {names, " sram_a_bw_n"};
    if ($isunknown(sram_b_clk)) names = {names, " sram_b_clk"};
    if ($isunknown(sram_b_ce_n)) names = {names, " sram_b_ce_n"};
    if ($isunknown(sram_b_we_n)) names = {names, " sram_b_we_n"};
    if ($isunknown(sram_b_adv_ld)) names = {names, " sram_b_adv_ld"};
    if ($isunknown(sram_b_bw_n)) names = {names, " sram_b_bw_n"};
    if ($isunknown(txc_a)) names = {names, " rgmii_a_txc"};
    if ($isunknown(tx_ctl_a)) names = {names, " rgmii_a_tx_ctl"};
    if ($isunknown(txc_b)) names = {names, " rgmii_b_txc"};
    if ($isunknown(tx_ctl_b)) names = {names, " rgmii_b_tx_ctl"};
    if ($isunknown(mdc_a)) names = {names, " phy_a_mdc"};
    if ($isunknown(mdio_a)) names = {names, " phy_a_mdio"};
    if ($isunknown(phy_reset_a_n)) names = {names, " phy_a_reset_n"};
    if ($isunknown(mdc_b)) names = {names, " phy_b_mdc"};
    if ($isunknown(mdio_b)) names = {names, " phy_b_mdio"};
    if ($isunknown(phy_reset_b_n)) names = {names, " phy_b_reset_n"};
    if ($isunknown(flash_cs_n)) names = {names, " flash_cs_n"};
    if ($isunknown(led)) names = {names, " led"};

    if (vid_de === 1'b1) begin
      qualified_samples[0]++;
      if ($isunknown(vid_data)) names = {names, " vid_data"};
    end
    if (dut.spi_miso_enable === 1'b1) begin
      qualified_samples[1]++;
      if ($isunknown(spi_miso)) names = {names, " spi_miso"};
    end
    if (sram_a_ce_n === 1'b0) begin
      qualified_samples[2]++;
      if ($isunknown(sram_a_addr)) names = {names, " sram_a_addr"};
    end
    if (sram_b_ce_n === 1'b0) begin
      qualified_samples[3]++;
      if ($isunknown(sram_b_addr)) names = {names, " sram_b_addr"};
    end
    if (tx_ctl_a === 1'b1) begin
      qualified_samples[4]++;
      if ($isunknown(txd_a)) names = {names, " rgmii_a_txd"};
    end
    if (tx_ctl_b === 1'b1) begin
      qualified_samples[5]++;
      if ($isunknown(txd_b)) names = {names, " rgmii_b_txd"};
    end
    if (flash_cs_n === 1'b0) begin
      qualified_samples[6]++;
      if ($isunknown(flash_mosi)) names = {names, " flash_mosi"};
    end
    return names;
  endfunction

  wire all_out_of_reset = dut.dec_rst_n === 1'b1 && dut.mem_rst_n === 1'b1 && dut.pix_rst_n === 1'b1 &&
                          dut.tx_rst_n === 1'b1;

  logic    armed = 1'b0;
  realtime armed_at;
  int      unknown = 0;
  int      samples = 0;
  int      sram_errors_at_arm = 0;

  // Checking starts one microsecond after the last domain reset ends, so
  // that every I/O register has been loaded from reset logic.
  always @(posedge all_out_of_reset) begin
    #1000;
    if (!armed) begin
      armed              = 1'b1;
      armed_at           = $realtime;
      sram_errors_at_arm = u_sram_a.errors + u_sram_b.errors;
      $display("xcheck: every domain out of reset, checking from %0.3f us", $realtime / 1000.0);
    end
  end

  // Outputs are sampled 50 ps after both edges of the clocks that launch
  // them. Icarus does not pass a forced value on to a continuous assignment
  // or an @* process, so a change of an output is not watched.
  always @(dut.mem_clk or dut.pix_clk or dut.dec_clk or dut.tx_clk) begin
    string names;
    #0.05;
    if (armed) begin
      samples++;
      names = unknown_outputs();
      if (names != "") begin
        unknown++;
        if (unknown <= 10) $display("xcheck: %0.3f us unknown:%s", $realtime / 1000.0, names);
      end
    end
  end

  // REGISTER TRAFFIC
  // A read of ID to STATUS drives spi_miso, and an MDIO read of PHY A drives
  // mdc and mdio, so that both are judged while they work.
  int          spi_errors = 0;
  int          mdc_edges = 0;
  logic [31:0] id_word;

  always @(posedge mdc_a) if (armed) mdc_edges++;

  task automatic spi_byte(input logic [7:0] out, output logic [7:0] in);
    for (int i = 7; i >= 0; i--) begin
      spi_mosi = out[i];
      #50 spi_sck = 1'b1;
      in[i] = spi_miso;
      #50 spi_sck = 1'b0;
    end
  endtask

  task automatic spi_read(input logic [7:0] address, input int words, output logic [31:0] first);
    logic [7:0] unused;
    logic [7:0] data;
    spi_cs_n = 1'b0;
    #100 spi_byte(8'h03, unused);
    spi_byte(address, unused);
    spi_byte(8'h00, unused);
    for (int word = 0; word < words; word++) begin
      for (int index = 3; index >= 0; index--) begin
        spi_byte(8'h00, data);
        if (word == 0) first[8 * index +: 8] = data;
      end
    end
    #100 spi_cs_n = 1'b1;
    #200;
  endtask

  task automatic spi_write(input logic [7:0] address, input logic [31:0] value);
    logic [7:0] unused;
    spi_cs_n = 1'b0;
    #100 spi_byte(8'h02, unused);
    spi_byte(address, unused);
    for (int index = 3; index >= 0; index--) spi_byte(value[8 * index +: 8], unused);
    #100 spi_cs_n = 1'b1;
    #200;
  endtask

  initial begin
    #2000 reset_n = 1'b1;
    wait (armed);
    #2000 spi_read(8'h00, 4, id_word);
    if (id_word !== 32'h4A32_0001) begin
      spi_errors++;
      $display("xcheck: ID read as %h over SPI", id_word);
    end
    spi_write(8'h07, 32'hC000_0000 | (32'd1 << 21) | (32'd2 << 16));
  end

  initial begin
    if (PLANT) begin
      wait (armed);
      #5000 force dut.u_video_io.de_q = 1'bx;
      #20 release dut.u_video_io.de_q;
    end
  end

  // VERDICT
  initial begin
    int sram_errors;
    #(RUN_US * 1000.0);
    sram_errors = u_sram_a.errors + u_sram_b.errors - sram_errors_at_arm;
    $display("xcheck: qualified samples: vid_data %0d, spi_miso %0d, sram_a_addr %0d, sram_b_addr %0d, %s",
             qualified_samples[0], qualified_samples[1], qualified_samples[2], qualified_samples[3],
             $sformatf("rgmii_a_txd %0d, rgmii_b_txd %0d, flash_mosi %0d, phy_a_mdc rises %0d",
                       qualified_samples[4], qualified_samples[5], qualified_samples[6], mdc_edges));
    if (!armed) $display("FAIL xcheck: the domains never all left reset in %0.0f us", RUN_US);
    else if (unknown || sram_errors || spi_errors)
      $display("FAIL xcheck: %0d samples with an unknown output, %0d SRAM protocol errors, %0d SPI errors",
               unknown, sram_errors, spi_errors);
    else $display("PASS xcheck: no unknown output in %0.1f us after reset, %0d samples",
                  ($realtime - armed_at) / 1000.0, samples);
    $finish;
  end

endmodule
