// Placeholder for tx_status: an idle transmit port.
module stub_tx_status (
  input  logic       clk,
  input  logic       rst_n,
  output logic [7:0] tx_data,
  output logic       tx_en,
  output logic       tx_er
);

  logic unused;

  assign unused  = &{1'b0, clk, rst_n};
  assign tx_data = '0;
  assign tx_en   = 1'b0;
  assign tx_er   = 1'b0;

endmodule
