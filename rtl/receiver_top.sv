// Top level of the receiver: pins, clocks, crossings and unit slots.
module receiver_top (
  input  logic        ref_clk,
  input  logic        reset_n,

  output logic        vid_clk,
  output logic [11:0] vid_data,
  output logic        vid_de,
  output logic        vid_hsync,
  output logic        vid_vsync,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,

  inout  wire  [35:0] sram_b_dq,
  output logic [20:0] sram_b_addr,
  output logic        sram_b_clk,
  output logic        sram_b_ce_n,
  output logic        sram_b_we_n,
  output logic        sram_b_adv_ld,
  output logic [3:0]  sram_b_bw_n,

  input  logic        rgmii_a_rxc,
  input  logic        rgmii_a_rx_ctl,
  input  logic [3:0]  rgmii_a_rxd,
  output logic        rgmii_a_txc,
  output logic        rgmii_a_tx_ctl,
  output logic [3:0]  rgmii_a_txd,
  output logic        phy_a_mdc,
  inout  wire         phy_a_mdio,
  output logic        phy_a_reset_n,
  input  logic        phy_a_int_n,

  input  logic        rgmii_b_rxc,
  input  logic        rgmii_b_rx_ctl,
  input  logic [3:0]  rgmii_b_rxd,
  output logic        rgmii_b_txc,
  output logic        rgmii_b_tx_ctl,
  output logic [3:0]  rgmii_b_txd,
  output logic        phy_b_mdc,
  inout  wire         phy_b_mdio,
  output logic        phy_b_reset_n,
  input  logic        phy_b_int_n,

  inout  wire  [35:0] sram_a_dq,
  output logic [18:0] sram_a_addr,
  output logic        sram_a_clk,
  output logic        sram_a_ce_n,
  output logic        sram_a_we_n,
  output logic        sram_a_adv_ld,
  output logic [3:0]  sram_a_bw_n,

  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic [3:0]  led
);

  // CLOCKS AND RESETS
  logic       mem_clk, sram_rd_clk, dec_clk, tx_clk, pix_clk;
  logic       rx_a_clk, rx_b_clk;
  logic       mem_rst_n, dec_rst_n, tx_rst_n, pix_rst_n, rx_a_rst_n, rx_b_rst_n;
  logic [4:0] soft_reset;
  logic [1:0] link_down;
  logic [1:0] rx_in_reset;
  logic [1:0] rx_flush_ack;
  logic       pll0_locked, pll1_locked;
  logic [1:0] rx_clock_running;
  logic [1:0] rx_port_in_reset;
  logic       mem_in_reset, pix_in_reset, tx_in_reset;

  clock_reset #(.SRAM_READ_PHASE(3)) u_clock_reset (
    .ref_clk, .reset_n, .rx_a_clk, .rx_b_clk,
    .mem_clk, .sram_rd_clk, .dec_clk, .tx_clk, .pix_clk,
    .mem_rst_n, .dec_rst_n, .tx_rst_n, .pix_rst_n, .rx_a_rst_n, .rx_b_rst_n,
    .soft_reset, .link_down, .rx_in_reset, .rx_flush_ack,
    .pll0_locked, .pll1_locked, .rx_clock_running, .rx_port_in_reset,
    .mem_in_reset, .pix_in_reset, .tx_in_reset
  );

  // RECEIVE PORTS (rx_a_clk, rx_b_clk)
  logic [1:0][7:0]  rx_data;
  logic [1:0]       rx_dv, rx_er;
  logic [1:0]       rx_fifo_valid, rx_fifo_ready, rx_fifo_commit, rx_fifo_abort;
  logic [1:0][35:0] rx_fifo_data;
  logic [1:0]       merge_valid, merge_ready, merge_drained;
  logic [1:0][35:0] merge_data;

  rgmii_rx_io u_rx_a_io (.rxc(rgmii_a_rxc), .rx_ctl(rgmii_a_rx_ctl), .rxd(rgmii_a_rxd),
                         .rx_clk(rx_a_clk), .rx_data(rx_data[0]), .rx_dv(rx_dv[0]),
                         .rx_er(rx_er[0]));
  rgmii_rx_io u_rx_b_io (.rxc(rgmii_b_rxc), .rx_ctl(rgmii_b_rx_ctl), .rxd(rgmii_b_rxd),
                         .rx_clk(rx_b_clk), .rx_data(rx_data[1]), .rx_dv(rx_dv[1]),
                         .rx_er(rx_er[1]));

  stub_rx_port u_rx_a (.clk(rx_a_clk), .rst_n(rx_a_rst_n), .rx_data(rx_data[0]),
                       .rx_dv(rx_dv[0]), .rx_er(rx_er[0]), .fifo_valid(rx_fifo_valid[0]),
                       .fifo_ready(rx_fifo_ready[0]), .fifo_data(rx_fifo_data[0]),
                       .fifo_commit(rx_fifo_commit[0]), .fifo_abort(rx_fifo_abort[0]));
  stub_rx_port u_rx_b (.clk(rx_b_clk), .rst_n(rx_b_rst_n), .rx_data(rx_data[1]),
                       .rx_dv(rx_dv[1]), .rx_er(rx_er[1]), .fifo_valid(rx_fifo_valid[1]),
                       .fifo_ready(rx_fifo_ready[1]), .fifo_data(rx_fifo_data[1]),
                       .fifo_commit(rx_fifo_commit[1]), .fifo_abort(rx_fifo_abort[1]));

  // RECEIVE FIFOS (rx_x_clk to mem_clk)
  for (genvar p = 0; p < 2; p++) begin : g_rx_fifo
    async_fifo #(.WIDTH(36), .DEPTH(1024), .COMMIT(1'b1)) u_fifo (
      .wr_clk(p == 0 ? rx_a_clk : rx_b_clk), .wr_rst_n(p == 0 ? rx_a_rst_n : rx_b_rst_n),
      .wr_valid(rx_fifo_valid[p]), .wr_ready(rx_fifo_ready[p]), .wr_data(rx_fifo_data[p]),
      .wr_commit(rx_fifo_commit[p]), .wr_abort(rx_fifo_abort[p]), .wr_full(), .wr_free(),
      .rd_clk(mem_clk), .rd_rst_n(mem_rst_n), .rd_valid(merge_valid[p]),
      .rd_ready(merge_ready[p]), .rd_data(merge_data[p]), .rd_empty(),
      .rd_drained(merge_drained[p])
    );
  end

  // MEMORY CLIENTS
  logic [1:0]       a_req_valid, a_req_ready, a_req_write, a_rsp_valid;
  logic [1:0][18:0] a_req_addr;
  logic [1:0][35:0] a_req_wdata;
  logic [1:0][3:0]  a_req_byte_en;
  logic [35:0]      a_rsp_rdata;
  logic [3:0]       b_req_valid, b_req_ready, b_req_write, b_rsp_valid;
  logic [3:0][20:0] b_req_addr;
  logic [3:0][35:0] b_req_wdata;
  logic [3:0][3:0]  b_req_byte_en;
  logic [35:0]      b_rsp_rdata;

  stub_path_merge u_merge (
    .clk(mem_clk), .rst_n(mem_rst_n), .fifo_valid(merge_valid), .fifo_ready(merge_ready),
    .fifo_data(merge_data), .fifo_drained(merge_drained), .rx_in_reset(rx_in_reset),
    .rx_flush_ack(rx_flush_ack),
    .mem_req_valid(b_req_valid[1]), .mem_req_ready(b_req_ready[1]),
    .mem_req_write(b_req_write[1]), .mem_req_addr(b_req_addr[1]),
    .mem_req_wdata(b_req_wdata[1]), .mem_req_byte_en(b_req_byte_en[1]),
    .mem_rsp_valid(b_rsp_valid[1]), .mem_rsp_rdata(b_rsp_rdata)
  );

  // Slots of idwt53 (SRAM A port 0, SRAM B port 3) and frame_seq (SRAM B port 0)
  stub_memory_client #(.ADDR_BITS(19)) u_idwt_reads (
    .clk(mem_clk), .rst_n(mem_rst_n), .req_valid(a_req_valid[0]), .req_ready(a_req_ready[0]),
    .req_write(a_req_write[0]), .req_addr(a_req_addr[0]), .req_wdata(a_req_wdata[0]),
    .req_byte_en(a_req_byte_en[0]), .rsp_valid(a_rsp_valid[0]), .rsp_rdata(a_rsp_rdata)
  );
  stub_memory_client #(.ADDR_BITS(21)) u_video_reads (
    .clk(mem_clk), .rst_n(mem_rst_n), .req_valid(b_req_valid[0]), .req_ready(b_req_ready[0]),
    .req_write(b_req_write[0]), .req_addr(b_req_addr[0]), .req_wdata(b_req_wdata[0]),
    .req_byte_en(b_req_byte_en[0]), .rsp_valid(b_rsp_valid[0]), .rsp_rdata(b_rsp_rdata)
  );
  stub_memory_client #(.ADDR_BITS(21)) u_idwt_writes (
    .clk(mem_clk), .rst_n(mem_rst_n), .req_valid(b_req_valid[3]), .req_ready(b_req_ready[3]),
    .req_write(b_req_write[3]), .req_addr(b_req_addr[3]), .req_wdata(b_req_wdata[3]),
    .req_byte_en(b_req_byte_en[3]), .rsp_valid(b_rsp_valid[3]), .rsp_rdata(b_rsp_rdata)
  );

  // DECODE CLIENTS AND BRIDGES (dec_clk to mem_clk)
  // Slots of the parser, dispatcher and decoders, two bridge ports each here.
  logic [1:0]       da_req_valid, da_req_ready, da_req_write, da_rsp_valid;
  logic [1:0][18:0] da_req_addr;
  logic [1:0][35:0] da_req_wdata;
  logic [1:0][3:0]  da_req_byte_en;
  logic [35:0]      da_rsp_rdata;
  logic [1:0]       db_req_valid, db_req_ready, db_req_write, db_rsp_valid;
  logic [1:0][20:0] db_req_addr;
  logic [1:0][35:0] db_req_wdata;
  logic [1:0][3:0]  db_req_byte_en;
  logic [35:0]      db_rsp_rdata;

  for (genvar c = 0; c < 2; c++) begin : g_decode_clients
    stub_memory_client #(.ADDR_BITS(19)) u_client_a (
      .clk(dec_clk), .rst_n(dec_rst_n), .req_valid(da_req_valid[c]), .req_ready(da_req_ready[c]),
      .req_write(da_req_write[c]), .req_addr(da_req_addr[c]), .req_wdata(da_req_wdata[c]),
      .req_byte_en(da_req_byte_en[c]), .rsp_valid(da_rsp_valid[c]), .rsp_rdata(da_rsp_rdata)
    );
    stub_memory_client #(.ADDR_BITS(21)) u_client_b (
      .clk(dec_clk), .rst_n(dec_rst_n), .req_valid(db_req_valid[c]), .req_ready(db_req_ready[c]),
      .req_write(db_req_write[c]), .req_addr(db_req_addr[c]), .req_wdata(db_req_wdata[c]),
      .req_byte_en(db_req_byte_en[c]), .rsp_valid(db_rsp_valid[c]), .rsp_rdata(db_rsp_rdata)
    );
  end

  mem_bridge #(.CLIENTS(2), .ADDR_BITS(19)) u_bridge_a (
    .dec_clk, .dec_rst_n, .flush(mem_in_reset),
    .req_valid(da_req_valid), .req_ready(da_req_ready), .req_write(da_req_write),
    .req_addr(da_req_addr), .req_wdata(da_req_wdata), .req_byte_en(da_req_byte_en),
    .rsp_valid(da_rsp_valid), .rsp_rdata(da_rsp_rdata),
    .mem_clk, .mem_rst_n, .mem_req_valid(a_req_valid[1]), .mem_req_ready(a_req_ready[1]),
    .mem_req_write(a_req_write[1]), .mem_req_addr(a_req_addr[1]),
    .mem_req_wdata(a_req_wdata[1]), .mem_req_byte_en(a_req_byte_en[1]),
    .mem_rsp_valid(a_rsp_valid[1]), .mem_rsp_rdata(a_rsp_rdata)
  );

  mem_bridge #(.CLIENTS(2), .ADDR_BITS(21)) u_bridge_b (
    .dec_clk, .dec_rst_n, .flush(mem_in_reset),
    .req_valid(db_req_valid), .req_ready(db_req_ready), .req_write(db_req_write),
    .req_addr(db_req_addr), .req_wdata(db_req_wdata), .req_byte_en(db_req_byte_en),
    .rsp_valid(db_rsp_valid), .rsp_rdata(db_rsp_rdata),
    .mem_clk, .mem_rst_n, .mem_req_valid(b_req_valid[2]), .mem_req_ready(b_req_ready[2]),
    .mem_req_write(b_req_write[2]), .mem_req_addr(b_req_addr[2]),
    .mem_req_wdata(b_req_wdata[2]), .mem_req_byte_en(b_req_byte_en[2]),
    .mem_rsp_valid(b_rsp_valid[2]), .mem_rsp_rdata(b_rsp_rdata)
  );

  // SRAM CONTROLLERS (mem_clk)
  sram_ctrl #(.PORTS(2), .ADDR_BITS(19)) u_sram_a (
    .mem_clk, .sram_rd_clk, .rst_n(mem_rst_n),
    .req_valid(a_req_valid), .req_ready(a_req_ready), .req_write(a_req_write),
    .req_addr(a_req_addr), .req_wdata(a_req_wdata), .req_byte_en(a_req_byte_en),
    .rsp_valid(a_rsp_valid), .rsp_rdata(a_rsp_rdata),
    .sram_clk(sram_a_clk), .sram_addr(sram_a_addr), .sram_ce_n(sram_a_ce_n),
    .sram_we_n(sram_a_we_n), .sram_adv_ld(sram_a_adv_ld), .sram_bw_n(sram_a_bw_n),
    .sram_dq(sram_a_dq)
  );

  sram_ctrl #(.PORTS(4), .ADDR_BITS(21)) u_sram_b (
    .mem_clk, .sram_rd_clk, .rst_n(mem_rst_n),
    .req_valid(b_req_valid), .req_ready(b_req_ready), .req_write(b_req_write),
    .req_addr(b_req_addr), .req_wdata(b_req_wdata), .req_byte_en(b_req_byte_en),
    .rsp_valid(b_rsp_valid), .rsp_rdata(b_rsp_rdata),
    .sram_clk(sram_b_clk), .sram_addr(sram_b_addr), .sram_ce_n(sram_b_ce_n),
    .sram_we_n(sram_b_we_n), .sram_adv_ld(sram_b_adv_ld), .sram_bw_n(sram_b_bw_n),
    .sram_dq(sram_b_dq)
  );

  // VIDEO (pix_clk)
  logic [11:0] video_data;
  logic        video_de, video_hsync, video_vsync;

  stub_video_out u_video (.clk(pix_clk), .rst_n(pix_rst_n), .data(video_data), .de(video_de),
                          .hsync(video_hsync), .vsync(video_vsync));

  video_io u_video_io (.pix_clk, .data(video_data), .de(video_de), .hsync(video_hsync),
                       .vsync(video_vsync), .vid_clk, .vid_data, .vid_de, .vid_hsync,
                       .vid_vsync);

  // STATUS REPLIES (tx_clk)
  logic [1:0][7:0] tx_data;
  logic [1:0]      tx_en, tx_er;

  stub_tx_status u_tx_a (.clk(tx_clk), .rst_n(tx_rst_n), .tx_data(tx_data[0]), .tx_en(tx_en[0]),
                         .tx_er(tx_er[0]));
  stub_tx_status u_tx_b (.clk(tx_clk), .rst_n(tx_rst_n), .tx_data(tx_data[1]), .tx_en(tx_en[1]),
                         .tx_er(tx_er[1]));

  rgmii_tx_io u_tx_a_io (.tx_clk, .tx_data(tx_data[0]), .tx_en(tx_en[0]), .tx_er(tx_er[0]),
                         .txc(rgmii_a_txc), .tx_ctl(rgmii_a_tx_ctl), .txd(rgmii_a_txd));
  rgmii_tx_io u_tx_b_io (.tx_clk, .tx_data(tx_data[1]), .tx_en(tx_en[1]), .tx_er(tx_er[1]),
                         .txc(rgmii_b_txc), .tx_ctl(rgmii_b_tx_ctl), .txd(rgmii_b_txd));

  // REGISTER BUS, PHY MANAGEMENT, FLASH AND LEDS (dec_clk)
  logic       spi_miso_out, spi_miso_enable;
  logic       flash_clk;
  logic [1:0] phy_reset_n, mdc, mdio_out, mdio_enable, mdio_in;

  stub_reg_bus u_reg_bus (
    .clk(dec_clk), .rst_n(dec_rst_n), .spi_sck, .spi_cs_n, .spi_mosi,
    .spi_miso(spi_miso_out), .spi_miso_enable, .irq_n, .soft_reset, .link_down, .led,
    .flash_cs_n, .flash_mosi, .flash_clk, .flash_miso, .phy_reset_n, .mdc, .mdio_out,
    .mdio_enable, .mdio_in, .phy_int_n({phy_b_int_n, phy_a_int_n}),
    .status({pll1_locked, pll0_locked, tx_in_reset, pix_in_reset, mem_in_reset,
             rx_port_in_reset, rx_clock_running, 12'b0})
  );

  assign spi_miso      = spi_miso_enable ? spi_miso_out : 1'bz;
  assign phy_a_mdc     = mdc[0];
  assign phy_b_mdc     = mdc[1];
  assign phy_a_mdio    = mdio_enable[0] ? mdio_out[0] : 1'bz;
  assign phy_b_mdio    = mdio_enable[1] ? mdio_out[1] : 1'bz;
  assign mdio_in       = {phy_b_mdio, phy_a_mdio};
  assign phy_a_reset_n = phy_reset_n[0];
  assign phy_b_reset_n = phy_reset_n[1];

  // The configuration clock pin is reached only through USRMCLK.
  USRMCLK u_flash_clock (.USRMCLKI(flash_clk), .USRMCLKTS(1'b0));

endmodule
