// One DP16KD as a simple dual-port RAM, write on port A, registered read on port B.
module block_ram #(
  parameter  int WIDTH     = 18,
  localparam int LOW_BITS  = WIDTH == 18 ? 4 : WIDTH == 9 ? 3 : WIDTH == 4 ? 2 : WIDTH == 2 ? 1 : 0,
  localparam int ADDR_BITS = 14 - LOW_BITS
) (
  input  logic                 wr_clk,
  input  logic                 wr_en,
  input  logic [ADDR_BITS-1:0] wr_addr,
  input  logic [WIDTH-1:0]     wr_data,
  input  logic                 rd_clk,
  input  logic                 rd_en,
  input  logic [ADDR_BITS-1:0] rd_addr,
  output logic [WIDTH-1:0]     rd_data
);

  // ADDRESS MAPPING
  // Read data appears two rd_clk edges after rd_addr is sampled with rd_en,
  // because the output register is on. The register is enabled on every edge
  // and holds its last value while rd_en is low.
  logic [13:0] addr_a;
  logic [13:0] addr_b;
  logic [17:0] data_a;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] data_b;  // upper bits idle in the narrow modes
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0] unused_port_a;

  // Byte enables sit in the two low address bits in the 18-bit mode.
  assign addr_a = (14'(wr_addr) << LOW_BITS) | (WIDTH == 18 ? 14'b11 : 14'b0);
  assign addr_b = 14'(rd_addr) << LOW_BITS;
  assign data_a = 18'(wr_data);
  assign rd_data = data_b[WIDTH-1:0];

  DP16KD #(
    .DATA_WIDTH_A(WIDTH),
    .DATA_WIDTH_B(WIDTH),
    .REGMODE_A("NOREG"),
    .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"),
    .WRITEMODE_A("NORMAL"),
    .WRITEMODE_B("NORMAL"),
    .GSR("DISABLED")
  ) u_ram (
    .CLKA(wr_clk), .CEA(1'b1), .OCEA(1'b1), .WEA(wr_en), .RSTA(1'b0),
    .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .CLKB(rd_clk), .CEB(rd_en), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
    .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
    .ADA0(addr_a[0]), .ADB0(addr_b[0]),
    .ADA1(addr_a[1]), .ADB1(addr_b[1]),
    .ADA2(addr_a[2]), .ADB2(addr_b[2]),
    .ADA3(addr_a[3]), .ADB3(addr_b[3]),
    .ADA4(addr_a[4]), .ADB4(addr_b[4]),
    .ADA5(addr_a[5]), .ADB5(addr_b[5]),
    .ADA6(addr_a[6]), .ADB6(addr_b[6]),
    .ADA7(addr_a[7]), .ADB7(addr_b[7]),
    .ADA8(addr_a[8]), .ADB8(addr_b[8]),
    .ADA9(addr_a[9]), .ADB9(addr_b[9]),
    .ADA10(addr_a[10]), .ADB10(addr_b[10]),
    .ADA11(addr_a[11]), .ADB11(addr_b[11]),
    .ADA12(addr_a[12]), .ADB12(addr_b[12]),
    .ADA13(addr_a[13]), .ADB13(addr_b[13]),
    .DIA0(data_a[0]), .DIB0(1'b0), .DOB0(data_b[0]), .DOA0(unused_port_a[0]),
    .DIA1(data_a[1]), .DIB1(1'b0), .DOB1(data_b[1]), .DOA1(unused_port_a[1]),
    .DIA2(data_a[2]), .DIB2(1'b0), .DOB2(data_b[2]), .DOA2(unused_port_a[2]),
    .DIA3(data_a[3]), .DIB3(1'b0), .DOB3(data_b[3]), .DOA3(unused_port_a[3]),
    .DIA4(data_a[4]), .DIB4(1'b0), .DOB4(data_b[4]), .DOA4(unused_port_a[4]),
    .DIA5(data_a[5]), .DIB5(1'b0), .DOB5(data_b[5]), .DOA5(unused_port_a[5]),
    .DIA6(data_a[6]), .DIB6(1'b0), .DOB6(data_b[6]), .DOA6(unused_port_a[6]),
    .DIA7(data_a[7]), .DIB7(1'b0), .DOB7(data_b[7]), .DOA7(unused_port_a[7]),
    .DIA8(data_a[8]), .DIB8(1'b0), .DOB8(data_b[8]), .DOA8(unused_port_a[8]),
    .DIA9(data_a[9]), .DIB9(1'b0), .DOB9(data_b[9]), .DOA9(unused_port_a[9]),
    .DIA10(data_a[10]), .DIB10(1'b0), .DOB10(data_b[10]), .DOA10(unused_port_a[10]),
    .DIA11(data_a[11]), .DIB11(1'b0), .DOB11(data_b[11]), .DOA11(unused_port_a[11]),
    .DIA12(data_a[12]), .DIB12(1'b0), .DOB12(data_b[12]), .DOA12(unused_port_a[12]),
    .DIA13(data_a[13]), .DIB13(1'b0), .DOB13(data_b[13]), .DOA13(unused_port_a[13]),
    .DIA14(data_a[14]), .DIB14(1'b0), .DOB14(data_b[14]), .DOA14(unused_port_a[14]),
    .DIA15(data_a[15]), .DIB15(1'b0), .DOB15(data_b[15]), .DOA15(unused_port_a[15]),
    .DIA16(data_a[16]), .DIB16(1'b0), .DOB16(data_b[16]), .DOA16(unused_port_a[16]),
    .DIA17(data_a[17]), .DIB17(1'b0), .DOB17(data_b[17]), .DOA17(unused_port_a[17])
  );

endmodule
