// Block RAM model for gate-level runs, simple dual-port: write on A, read on B.

// The model keeps every pin and parameter of the cell so that netlists bind
// to it, including those it does not use, and it must carry the cell's name.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module DP16KD #(
  parameter int    DATA_WIDTH_A        = 18,
  parameter int    DATA_WIDTH_B        = 18,
  parameter string REGMODE_A           = "NOREG",
  parameter string REGMODE_B           = "NOREG",
  parameter string RESETMODE           = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string WRITEMODE_A         = "NORMAL",
  parameter string WRITEMODE_B         = "NORMAL",
  parameter string CSDECODE_A          = "0b000",
  parameter string CSDECODE_B          = "0b000",
  parameter string GSR                 = "DISABLED"
) (
  input  wire DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8,
  input  wire DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
  input  wire ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9,
  input  wire ADA10, ADA11, ADA12, ADA13,
  input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA0, CSA1, CSA2,
  output wire DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8,
  output wire DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
  input  wire DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8,
  input  wire DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
  input  wire ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9,
  input  wire ADB10, ADB11, ADB12, ADB13,
  input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB0, CSB1, CSB2,
  output wire DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8,
  output wire DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

  // In the 36-bit mode the upper half of a word travels on the B data pins
  // and the four low address bits are byte enables. Both halves of the read
  // word then leave through the output register of port B.
  localparam int LOW = DATA_WIDTH_A == 36 ? 5 : DATA_WIDTH_A == 18 ? 4 : DATA_WIDTH_A == 9 ? 3 :
                       DATA_WIDTH_A == 4 ? 2 : DATA_WIDTH_A == 2 ? 1 : 0;
  localparam int WIDTH = DATA_WIDTH_A;

  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B) $fatal(1, "DP16KD gate model: port widths differ");
    if (!(WIDTH inside {1, 2, 4, 9, 18, 36})) $fatal(1, "DP16KD gate model: width %0d", WIDTH);
    if (WIDTH != 36 && REGMODE_A != "NOREG") $fatal(1, "DP16KD gate model: port A is write only");
    if (WIDTH == 36 && REGMODE_A != REGMODE_B) $fatal(1, "DP16KD gate model: halves registered differently");
  end

  logic [35:0] cells [1 << (14 - LOW)];
  logic [35:0] latch_b, out_b;

  wire [13:0] addr_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] addr_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [35:0] data_in = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                         DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
                         DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                         DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [35:0] mask = WIDTH == 36 ? '1 : (36'h1 << WIDTH) - 1'b1;
  wire [13-LOW:0] word_a = addr_a[13:LOW];
  wire [13-LOW:0] word_b = addr_b[13:LOW];

  initial begin
    for (int i = 0; i < (1 << (14 - LOW)); i++) cells[i] = 36'({$urandom, $urandom}) & mask;
  end

  // WRITE
  always @(posedge CLKA) begin
    if (CEA && WEA) begin
      if (WIDTH == 36) begin
        for (int lane = 0; lane < 4; lane++)
          if (addr_a[lane]) cells[word_a][9 * lane +: 9] <= data_in[9 * lane +: 9];
      end else if (WIDTH == 18) begin
        if (ADA0) cells[word_a][8:0]  <= data_in[8:0];
        if (ADA1) cells[word_a][17:9] <= data_in[17:9];
      end else begin
        cells[word_a] <= data_in & mask;
      end
    end
  end

  // READ
  always @(posedge CLKB) begin
    if (CEB) latch_b <= cells[word_b];
    if (OCEB) out_b <= latch_b;
  end

  wire [35:0] read_b = REGMODE_B == "OUTREG" ? out_b : latch_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDTH == 36 ? read_b[17:0] : 18'h0;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = WIDTH == 36 ? read_b[35:18] : read_b[17:0];

endmodule
