// Placeholder for rx_port: takes the RGMII bytes and writes nothing.
module stub_rx_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  rx_data,
  input  logic        rx_dv,
  input  logic        rx_er,
  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [35:0] fifo_data,
  output logic        fifo_commit,
  output logic        fifo_abort
);

  logic unused;

  assign unused      = &{1'b0, clk, rst_n, rx_data, rx_dv, rx_er, fifo_ready};
  assign fifo_valid  = 1'b0;
  assign fifo_data   = '0;
  assign fifo_commit = 1'b0;
  assign fifo_abort  = 1'b0;

endmodule
