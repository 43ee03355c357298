// Video output pins registered in the I/O cells, with vid_clk as inverted pix_clk.
module video_io (
  input  logic        pix_clk,
  input  logic [11:0] data,
  input  logic        de,
  input  logic        hsync,
  input  logic        vsync,
  output logic        vid_clk,
  output logic [11:0] vid_data,
  output logic        vid_de,
  output logic        vid_hsync,
  output logic        vid_vsync
);

  (* syn_useioff = 1 *) logic [11:0] data_q;
  (* syn_useioff = 1 *) logic        de_q;
  (* syn_useioff = 1 *) logic        hsync_q;
  (* syn_useioff = 1 *) logic        vsync_q;

  always_ff @(posedge pix_clk) begin
    data_q  <= data;
    de_q    <= de;
    hsync_q <= hsync;
    vsync_q <= vsync;
  end

  assign vid_data  = data_q;
  assign vid_de    = de_q;
  assign vid_hsync = hsync_q;
  assign vid_vsync = vsync_q;

  // Low in the first half period, so the rising edge falls mid-pixel.
  ODDRX1F u_clock (.D0(1'b0), .D1(1'b1), .SCLK(pix_clk), .RST(1'b0), .Q(vid_clk));

endmodule
