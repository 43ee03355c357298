// RGMII transmit pins: ODDRX1F data and control, forwarded clock delayed by a quarter period.
module rgmii_tx_io #(
  parameter int CLOCK_DELAY_STEPS = 80  // DELAYG steps on txc, about 2 ns
) (
  input  logic       tx_clk,
  input  logic [7:0] tx_data,  // low nibble on the rising edge
  input  logic       tx_en,
  input  logic       tx_er,
  output logic       txc,
  output logic       tx_ctl,
  output logic [3:0] txd
);

  logic txc_early;

  for (genvar i = 0; i < 4; i++) begin : g_data
    ODDRX1F u_oddr (.D0(tx_data[i]), .D1(tx_data[i + 4]), .SCLK(tx_clk), .RST(1'b0), .Q(txd[i]));
  end

  ODDRX1F u_oddr_ctl (.D0(tx_en), .D1(tx_en ^ tx_er), .SCLK(tx_clk), .RST(1'b0), .Q(tx_ctl));

  // The delay centres the clock edges in the data eye, because the PHY is
  // not assumed to add its own transmit clock delay.
  ODDRX1F u_oddr_clk (.D0(1'b1), .D1(1'b0), .SCLK(tx_clk), .RST(1'b0), .Q(txc_early));
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(CLOCK_DELAY_STEPS)) u_delay (
    .A(txc_early), .Z(txc)
  );

endmodule
