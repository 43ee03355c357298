// Placeholder for reg_bus and spi_slave: quiet pins and no resets requested.
module stub_reg_bus (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       spi_miso_enable,
  output logic       irq_n,
  output logic [4:0] soft_reset,
  output logic [1:0] link_down,
  output logic [3:0] led,
  output logic       flash_cs_n,
  output logic       flash_mosi,
  output logic       flash_clk,
  input  logic       flash_miso,
  output logic [1:0] phy_reset_n,
  output logic [1:0] mdc,
  output logic [1:0] mdio_out,
  output logic [1:0] mdio_enable,
  input  logic [1:0] mdio_in,
  input  logic [1:0] phy_int_n,
  input  logic [20:0] status
);

  logic unused;

  assign unused          = &{1'b0, clk, rst_n, spi_sck, spi_cs_n, spi_mosi, flash_miso, mdio_in,
                             phy_int_n, status};
  assign spi_miso        = 1'b0;
  assign spi_miso_enable = 1'b0;
  assign irq_n           = 1'b1;
  assign soft_reset      = '0;
  assign link_down       = '0;
  assign led             = '0;
  assign flash_cs_n      = 1'b1;
  assign flash_mosi      = 1'b0;
  assign flash_clk       = 1'b0;
  assign phy_reset_n     = 2'b11;
  assign mdc             = '0;
  assign mdio_out        = '0;
  assign mdio_enable     = '0;

endmodule
