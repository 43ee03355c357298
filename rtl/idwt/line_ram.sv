// Line buffer of up to 512 words of 36 bits in one DP16KD, registered read.
module line_ram #(
  parameter  int WIDTH = 23,
  parameter  int DEPTH = 256,
  localparam int AW    = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             wr_en,
  input  logic [AW-1:0]    wr_addr,
  input  logic [WIDTH-1:0] wr_data,
  input  logic [AW-1:0]    rd_addr,
  output logic [WIDTH-1:0] rd_data
);

  // Read data is valid two edges after rd_addr is sampled, on every edge.
  logic [35:0] wr_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] rd_word;                 // bits above WIDTH are unused
  /* verilator lint_on UNUSEDSIGNAL */

  assign wr_word = 36'(wr_data);
  assign rd_data = rd_word[WIDTH-1:0];

`ifdef SYNTHESIS
  logic [13:0] addr_a;
  logic [13:0] addr_b;

  // In the 36-bit mode the four low address bits of port A are byte enables.
  assign addr_a = {9'(wr_addr), 1'b0, {4{wr_en}}};
  assign addr_b = {9'(rd_addr), 5'b0};

  // Both output registers are set because the x36 read drives DOA and DOB.
  DP16KD #(
    .DATA_WIDTH_A(36),
    .DATA_WIDTH_B(36),
    .REGMODE_A("OUTREG"),
    .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"),
    .ASYNC_RESET_RELEASE("SYNC"),
    .GSR("DISABLED")
  ) u_ram (
    .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
    .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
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
    .DIA0(wr_word[0]), .DIB0(wr_word[18]), .DOA0(rd_word[0]), .DOB0(rd_word[18]),
    .DIA1(wr_word[1]), .DIB1(wr_word[19]), .DOA1(rd_word[1]), .DOB1(rd_word[19]),
    .DIA2(wr_word[2]), .DIB2(wr_word[20]), .DOA2(rd_word[2]), .DOB2(rd_word[20]),
    .DIA3(wr_word[3]), .DIB3(wr_word[21]), .DOA3(rd_word[3]), .DOB3(rd_word[21]),
    .DIA4(wr_word[4]), .DIB4(wr_word[22]), .DOA4(rd_word[4]), .DOB4(rd_word[22]),
    .DIA5(wr_word[5]), .DIB5(wr_word[23]), .DOA5(rd_word[5]), .DOB5(rd_word[23]),
    .DIA6(wr_word[6]), .DIB6(wr_word[24]), .DOA6(rd_word[6]), .DOB6(rd_word[24]),
    .DIA7(wr_word[7]), .DIB7(wr_word[25]), .DOA7(rd_word[7]), .DOB7(rd_word[25]),
    .DIA8(wr_word[8]), .DIB8(wr_word[26]), .DOA8(rd_word[8]), .DOB8(rd_word[26]),
    .DIA9(wr_word[9]), .DIB9(wr_word[27]), .DOA9(rd_word[9]), .DOB9(rd_word[27]),
    .DIA10(wr_word[10]), .DIB10(wr_word[28]), .DOA10(rd_word[10]), .DOB10(rd_word[28]),
    .DIA11(wr_word[11]), .DIB11(wr_word[29]), .DOA11(rd_word[11]), .DOB11(rd_word[29]),
    .DIA12(wr_word[12]), .DIB12(wr_word[30]), .DOA12(rd_word[12]), .DOB12(rd_word[30]),
    .DIA13(wr_word[13]), .DIB13(wr_word[31]), .DOA13(rd_word[13]), .DOB13(rd_word[31]),
    .DIA14(wr_word[14]), .DIB14(wr_word[32]), .DOA14(rd_word[14]), .DOB14(rd_word[32]),
    .DIA15(wr_word[15]), .DIB15(wr_word[33]), .DOA15(rd_word[15]), .DOB15(rd_word[33]),
    .DIA16(wr_word[16]), .DIB16(wr_word[34]), .DOA16(rd_word[16]), .DOB16(rd_word[34]),
    .DIA17(wr_word[17]), .DIB17(wr_word[35]), .DOA17(rd_word[17]), .DOB17(rd_word[35])
  );
`else
  logic [35:0] storage [DEPTH];
  logic [35:0] stage;

  always_ff @(posedge clk) begin
    if (wr_en) storage[wr_addr] <= wr_word;
    stage   <= storage[rd_addr];
    rd_word <= stage;
  end
`endif

endmodule
