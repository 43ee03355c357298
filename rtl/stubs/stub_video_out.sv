// Placeholder for video_out: blank raster signals.
module stub_video_out (
  input  logic        clk,
  input  logic        rst_n,
  output logic [11:0] data,
  output logic        de,
  output logic        hsync,
  output logic        vsync
);

  logic unused;

  assign unused = &{1'b0, clk, rst_n};
  assign data   = '0;
  assign de     = 1'b0;
  assign hsync  = 1'b0;
  assign vsync  = 1'b0;

endmodule
