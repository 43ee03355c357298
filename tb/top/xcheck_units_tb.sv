// Four-state run of the SRAM controllers and the video raster: no unknown control output after reset.
`timescale 1ns / 1ps

module xcheck_units_tb;

  parameter real RUN_US = 60.0;
  parameter bit  PLANT  = 1'b0;  // force one unknown onto vid_de to show the check failing

  // CLOCKS AND RESETS
  logic mem_clk = 1'b0, sram_rd_clk = 1'b0, dec_clk = 1'b0, pix_clk = 1'b0, tx_clk = 1'b0;
  logic mem_rst_n, dec_rst_n, pix_rst_n, tx_rst_n;

  always #3.3335 mem_clk = !mem_clk;
  initial begin
    #0.5;
    forever #3.3335 sram_rd_clk = !sram_rd_clk;
  end
  always #5.3335 dec_clk = !dec_clk;
  always #6.4 pix_clk = !pix_clk;
  always #4.0 tx_clk = !tx_clk;

  // Asserted from time zero, released in step with each clock.
  initial begin
    {mem_rst_n, dec_rst_n, pix_rst_n, tx_rst_n} = '0;
    #2000;
    @(posedge mem_clk) mem_rst_n <= 1'b1;
    @(posedge dec_clk) dec_rst_n <= 1'b1;
    @(posedge pix_clk) pix_rst_n <= 1'b1;
    @(posedge tx_clk) tx_rst_n <= 1'b1;
  end

  // SRAM CONTROLLERS WITH IDLE CLIENTS
  wire [35:0] sram_a_dq, sram_b_dq;
  wire [18:0] sram_a_addr;
  wire [20:0] sram_b_addr;
  wire        sram_a_clk, sram_a_ce_n, sram_a_we_n, sram_a_adv_ld;
  wire        sram_b_clk, sram_b_ce_n, sram_b_we_n, sram_b_adv_ld;
  wire [3:0]  sram_a_bw_n, sram_b_bw_n;
  wire [1:0]  a_ready, a_rsp_valid;
  wire [3:0]  b_ready, b_rsp_valid;
  wire [35:0] a_rsp_rdata, b_rsp_rdata;

  sram_ctrl #(.PORTS(2), .ADDR_BITS(19)) u_sram_a (
    .mem_clk, .sram_rd_clk, .rst_n(mem_rst_n), .req_valid('0), .req_ready(a_ready), .req_write('0),
    .req_addr('0), .req_wdata('0), .req_byte_en('0), .rsp_valid(a_rsp_valid), .rsp_rdata(a_rsp_rdata),
    .sram_clk(sram_a_clk), .sram_addr(sram_a_addr), .sram_ce_n(sram_a_ce_n), .sram_we_n(sram_a_we_n),
    .sram_adv_ld(sram_a_adv_ld), .sram_bw_n(sram_a_bw_n), .sram_dq(sram_a_dq)
  );
  sram_ctrl #(.PORTS(4), .ADDR_BITS(21), .SLOTS(8), .WHEEL(64'h3311_1020)) u_sram_b (
    .mem_clk, .sram_rd_clk, .rst_n(mem_rst_n), .req_valid('0), .req_ready(b_ready), .req_write('0),
    .req_addr('0), .req_wdata('0), .req_byte_en('0), .rsp_valid(b_rsp_valid), .rsp_rdata(b_rsp_rdata),
    .sram_clk(sram_b_clk), .sram_addr(sram_b_addr), .sram_ce_n(sram_b_ce_n), .sram_we_n(sram_b_we_n),
    .sram_adv_ld(sram_b_adv_ld), .sram_bw_n(sram_b_bw_n), .sram_dq(sram_b_dq)
  );
  sram_model #(.ADDR_BITS(19)) u_model_a (.clk(sram_a_clk), .ce_n(sram_a_ce_n), .we_n(sram_a_we_n),
                                          .adv_ld(sram_a_adv_ld), .bw_n(sram_a_bw_n), .addr(sram_a_addr),
                                          .dq(sram_a_dq));
  sram_model #(.ADDR_BITS(21)) u_model_b (.clk(sram_b_clk), .ce_n(sram_b_ce_n), .we_n(sram_b_we_n),
                                          .adv_ld(sram_b_adv_ld), .bw_n(sram_b_bw_n), .addr(sram_b_addr),
                                          .dq(sram_b_dq));

  // VIDEO RASTER IN BLANKING
  wire [11:0] raster_data;
  wire        raster_de, raster_hsync, raster_vsync;
  wire        vid_clk, vid_de, vid_hsync, vid_vsync;
  wire [11:0] vid_data;

  video_out u_video (
    .clk(pix_clk), .rst_n(pix_rst_n), .cfg_htotal(13'd1600), .cfg_vblank(8'd23), .mem_in_reset(1'b0),
    .line_valid(1'b0), .line_ready(), .line_data(13'd0), .vid_data(raster_data), .vid_de(raster_de),
    .vid_hsync(raster_hsync), .vid_vsync(raster_vsync), .raster_ready(), .frame_started(), .frame_sent(),
    .in_active(), .event_valid(), .event_code(), .event_frame()
  );
  video_io u_video_io (.pix_clk, .data(raster_data), .de(raster_de), .hsync(raster_hsync),
                       .vsync(raster_vsync), .vid_clk, .vid_data, .vid_de, .vid_hsync, .vid_vsync);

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
           $isunknown(sram_b_bw_n);
  endfunction

  logic    armed = 1'b0;
  realtime armed_at;
  int      unknown = 0;
  int      changes = 0;
  int      hsync_rises = 0;

  always @(posedge vid_hsync) hsync_rises++;

  // Checking starts one microsecond after the last reset ends.
  initial begin
    wait (mem_rst_n === 1'b1 && pix_rst_n === 1'b1);
    #1000;
    armed    = 1'b1;
    armed_at = $realtime;
    $display("xcheck: every domain out of reset, checking from %0.3f us", $realtime / 1000.0);
  end

  always @(mem_clk or pix_clk) begin
    #0.05;
    changes++;
    if (armed && any_unknown()) begin
      unknown++;
      if (unknown <= 10) begin
        $write("xcheck: %0.3f us unknown:", $realtime / 1000.0);
        if ($isunknown(vid_clk)) $write(" vid_clk=%b", vid_clk);
        if ($isunknown(vid_de)) $write(" vid_de=%b", vid_de);
        if ($isunknown(vid_hsync)) $write(" vid_hsync=%b", vid_hsync);
        if ($isunknown(vid_vsync)) $write(" vid_vsync=%b", vid_vsync);
        if ($isunknown(sram_a_clk)) $write(" sram_a_clk=%b", sram_a_clk);
        if ($isunknown(sram_a_ce_n)) $write(" sram_a_ce_n=%b", sram_a_ce_n);
        if ($isunknown(sram_a_we_n)) $write(" sram_a_we_n=%b", sram_a_we_n);
        if ($isunknown(sram_a_adv_ld)) $write(" sram_a_adv_ld=%b", sram_a_adv_ld);
        if ($isunknown(sram_a_bw_n)) $write(" sram_a_bw_n=%b", sram_a_bw_n);
        if ($isunknown(sram_b_clk)) $write(" sram_b_clk=%b", sram_b_clk);
        if ($isunknown(sram_b_ce_n)) $write(" sram_b_ce_n=%b", sram_b_ce_n);
        if ($isunknown(sram_b_we_n)) $write(" sram_b_we_n=%b", sram_b_we_n);
        if ($isunknown(sram_b_adv_ld)) $write(" sram_b_adv_ld=%b", sram_b_adv_ld);
        if ($isunknown(sram_b_bw_n)) $write(" sram_b_bw_n=%b", sram_b_bw_n);
        $write("\n");
      end
    end
  end

  initial begin
    if (PLANT) begin
      wait (armed);
      #5000 force u_video_io.de_q = 1'bx;
      #1 $display("xcheck: planted an unknown on vid_de (%b %b %b)", u_video_io.de_q, u_video_io.vid_de, vid_de);
      #20 release u_video_io.de_q;
    end
  end

  initial begin
    #(RUN_US * 1000.0);
    if (!armed) $display("FAIL xcheck: the domains never all left reset in %0.0f us", RUN_US);
    else if (unknown) $display("FAIL xcheck: %0d unknown control values after reset", unknown);
    else if (hsync_rises < 2) $display("FAIL xcheck: HSYNC not running (%0d rises)", hsync_rises);
    else $display("PASS xcheck: no unknown control value in %0.1f us after reset, %0d samples, %0d lines",
                  ($realtime - armed_at) / 1000.0, changes, hsync_rises);
    $finish;
  end

endmodule
