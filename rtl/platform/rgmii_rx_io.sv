// RGMII receive pins: clock input and IDDRX1F capture of data and control.
module rgmii_rx_io (
  input  logic       rxc,
  input  logic       rx_ctl,
  input  logic [3:0] rxd,
  output logic       rx_clk,
  output logic [7:0] rx_data,  // low nibble from the rising edge
  output logic       rx_dv,
  output logic       rx_er
);

  logic [3:0] rise;
  logic [3:0] fall;
  logic       ctl_rise;
  logic       ctl_fall;

  assign rx_clk = rxc;

  // The keep attributes hold the input cells in place while a unit slot
  // still has a stub that ignores them.
  for (genvar i = 0; i < 4; i++) begin : g_data
    (* keep *) IDDRX1F u_iddr (.D(rxd[i]), .SCLK(rx_clk), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i]));
  end

  (* keep *) IDDRX1F u_iddr_ctl (.D(rx_ctl), .SCLK(rx_clk), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall));

  // rx_ctl carries RX_DV on the rising edge and RX_DV xor RX_ER on the falling edge.
  always_ff @(posedge rx_clk) begin
    rx_data <= {fall, rise};
    rx_dv   <= ctl_rise;
    rx_er   <= ctl_rise ^ ctl_fall;
  end

endmodule
