// Byte framing of the RGMII receive pins after the input DDR cells.
module rgmii_rx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] rxd_rise,      // sampled on the rising edge of rxc
  input  logic [3:0] rxd_fall,      // sampled on the falling edge that follows
  input  logic       rx_ctl_rise,
  input  logic       rx_ctl_fall,
  output logic       data_valid,
  output logic       data_error,
  output logic [7:0] data,
  output logic       link_up
);

  logic receive_error;
  assign receive_error = rx_ctl_rise ^ rx_ctl_fall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_error <= 1'b0;
      data       <= 8'h00;
      link_up    <= 1'b0;
    end else begin
      data_valid <= rx_ctl_rise;
      data_error <= rx_ctl_rise & receive_error;
      data       <= {rxd_fall, rxd_rise};

      // In-band status is sent between frames as link, speed and duplex on
      // rxd. Only a full-duplex 1000 Mb/s link counts as up.
      if (!rx_ctl_rise && !receive_error)
        link_up <= rxd_rise[0] && (rxd_rise[2:1] == 2'b10) && rxd_rise[3];
    end
  end

endmodule
