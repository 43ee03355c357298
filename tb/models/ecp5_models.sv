// Behavioural models of the ECP5 primitives in rtl/lib/ecp5_cells.sv, for simulation and lint.
`timescale 1ns / 1ps

/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
// The models keep the full primitive port and parameter lists, most of which
// the design ties off, and use the timing constructs of a behavioural model.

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
  input  wire CEA, OCEA, CLKA, WEA, CSA0, CSA1, CSA2, RSTA,
  input  wire DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8,
  input  wire DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
  input  wire ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9,
  input  wire ADB10, ADB11, ADB12, ADB13,
  input  wire CEB, OCEB, CLKB, WEB, CSB0, CSB1, CSB2, RSTB,
  output wire DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8,
  output wire DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
  output wire DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8,
  output wire DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

  // Only the simple dual-port use is modelled: write on A, read on B, one width.
  localparam int LOW = DATA_WIDTH_A == 18 ? 4 : DATA_WIDTH_A == 9 ? 3 :
                       DATA_WIDTH_A == 4 ? 2 : DATA_WIDTH_A == 2 ? 1 : 0;

  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B)
      $fatal(1, "DP16KD model: only equal port widths are modelled");
    if (DATA_WIDTH_A != 1 && DATA_WIDTH_A != 2 && DATA_WIDTH_A != 4 && DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18)
      $fatal(1, "DP16KD model: width %0d not modelled", DATA_WIDTH_A);
  end

  logic [17:0] cells [16384];
  logic [17:0] latch_b;
  logic [17:0] out_b;
  wire  [13:0] addr_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                         ADA3, ADA2, ADA1, ADA0};
  wire  [13:0] addr_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                         ADB3, ADB2, ADB1, ADB0};
  wire  [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                         DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire  [17:0] read_b = REGMODE_B == "OUTREG" ? out_b : latch_b;
  wire  [17:0] mask   = (18'h1 << DATA_WIDTH_A) - 1'b1;

  // Contents start random, as after configuration without an initial value.
  initial begin
    for (int i = 0; i < 16384; i++) cells[i] = 18'($urandom);
  end

  always @(posedge CLKA) begin
    if (CEA && WEA) begin
      if (DATA_WIDTH_A == 18) begin
        if (ADA0) cells[addr_a >> LOW][8:0]  <= data_a[8:0];
        if (ADA1) cells[addr_a >> LOW][17:9] <= data_a[17:9];
      end else begin
        cells[addr_a >> LOW] <= data_a & mask;
      end
    end
  end

  always @(posedge CLKB) begin
    if (CEB) latch_b <= cells[addr_b >> LOW] & mask;
    if (OCEB) out_b <= latch_b;
  end

  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = read_b;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = 18'h0;

endmodule

module EHXPLLL #(
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter string CLKOP_ENABLE     = "ENABLED",
  parameter string CLKOS_ENABLE     = "DISABLED",
  parameter string CLKOS2_ENABLE    = "DISABLED",
  parameter string CLKOS3_ENABLE    = "DISABLED",
  parameter int    CLKOP_CPHASE     = 0,
  parameter int    CLKOS_CPHASE     = 0,
  parameter int    CLKOS2_CPHASE    = 0,
  parameter int    CLKOS3_CPHASE    = 0,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter string FEEDBK_PATH      = "CLKOP",
  parameter string PLLRST_ENA       = "DISABLED",
  parameter string INTFB_WAKE       = "DISABLED",
  parameter string STDBY_ENABLE     = "DISABLED",
  parameter string DPHASE_SOURCE    = "DISABLED",
  parameter string OUTDIVIDER_MUXA  = "DIVA",
  parameter string OUTDIVIDER_MUXB  = "DIVB",
  parameter string OUTDIVIDER_MUXC  = "DIVC",
  parameter string OUTDIVIDER_MUXD  = "DIVD"
) (
  input  wire CLKI, CLKFB, RST, STDBY, PLLWAKESYNC,
  input  wire PHASESEL0, PHASESEL1, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  wire ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output wire CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);

  // The model measures the input period and derives the VCO from the
  // feedback divider and the divider of the output in the feedback path.
  int feedback_div;

  initial begin
    case (FEEDBK_PATH)
      "CLKOS", "INT_OS":   feedback_div = CLKOS_DIV;
      "CLKOS2", "INT_OS2": feedback_div = CLKOS2_DIV;
      "CLKOS3", "INT_OS3": feedback_div = CLKOS3_DIV;
      default:             feedback_div = CLKOP_DIV;
    endcase
  end

  realtime last_edge = 0;
  realtime in_period = 0;
  realtime vco_period = 0;
  int      stable_edges = 0;
  logic    locked = 1'b0;
  logic    op = 1'b0, os = 1'b0, os2 = 1'b0, os3 = 1'b0;

  always @(posedge CLKI) begin
    if (last_edge > 0) in_period = $realtime - last_edge;
    last_edge = $realtime;
    vco_period = in_period * CLKI_DIV / (CLKFB_DIV * feedback_div);
    stable_edges = RST ? 0 : stable_edges + 1;
    locked <= stable_edges > 16;
  end

  initial begin
    wait (locked);
    #((CLKOP_CPHASE - (CLKOP_DIV - 1) + CLKOP_FPHASE / 8.0) * vco_period);
    forever begin
      op = 1'b1;
      #(vco_period * CLKOP_DIV / 2.0);
      op = 1'b0;
      #(vco_period * CLKOP_DIV / 2.0);
    end
  end

  initial begin
    wait (locked);
    #((CLKOS_CPHASE - (CLKOS_DIV - 1) + CLKOS_FPHASE / 8.0) * vco_period);
    forever begin
      os = 1'b1;
      #(vco_period * CLKOS_DIV / 2.0);
      os = 1'b0;
      #(vco_period * CLKOS_DIV / 2.0);
    end
  end

  initial begin
    wait (locked);
    #((CLKOS2_CPHASE - (CLKOS2_DIV - 1) + CLKOS2_FPHASE / 8.0) * vco_period);
    forever begin
      os2 = 1'b1;
      #(vco_period * CLKOS2_DIV / 2.0);
      os2 = 1'b0;
      #(vco_period * CLKOS2_DIV / 2.0);
    end
  end

  initial begin
    wait (locked);
    #((CLKOS3_CPHASE - (CLKOS3_DIV - 1) + CLKOS3_FPHASE / 8.0) * vco_period);
    forever begin
      os3 = 1'b1;
      #(vco_period * CLKOS3_DIV / 2.0);
      os3 = 1'b0;
      #(vco_period * CLKOS3_DIV / 2.0);
    end
  end

  assign CLKOP    = op;
  assign CLKOS    = CLKOS_ENABLE  == "ENABLED" ? os  : 1'b0;
  assign CLKOS2   = CLKOS2_ENABLE == "ENABLED" ? os2 : 1'b0;
  assign CLKOS3   = CLKOS3_ENABLE == "ENABLED" ? os3 : 1'b0;
  assign LOCK     = locked && !RST;
  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

endmodule

// Benches that model board timing set the pad output delay with this macro,
// and the pad to capture delay with ECP5_INPUT_DELAY.
`ifndef ECP5_OUTPUT_DELAY
`define ECP5_OUTPUT_DELAY 0.0
`endif

module BB (input wire I, input wire T, output wire O, inout wire B);
`ifdef VERILATOR
  assign B = T ? 1'bz : I;
`else
  logic pad = 1'bz;
  always @(I or T) pad <= #(`ECP5_OUTPUT_DELAY) (T ? 1'bz : I);
  assign B = pad;
`endif
`ifdef ECP5_INPUT_DELAY
  // Transport delay from the pad to the capture register, so that a word
  // shorter than the delay still arrives whole.
  logic pin_in = 1'bz;
  always @(B) pin_in <= #(`ECP5_INPUT_DELAY) B;
  assign O = pin_in;
`else
  assign O = B;
`endif
endmodule

module IDDRX1F (input wire D, input wire SCLK, input wire RST, output logic Q0, output logic Q1);
  logic rise, fall;
  always @(posedge SCLK) rise <= D;
  always @(negedge SCLK) fall <= D;
  always @(posedge SCLK) begin
    Q0 <= rise;
    Q1 <= fall;
  end
endmodule

module ODDRX1F (input wire D0, input wire D1, input wire SCLK, input wire RST, output wire Q);
  logic first, second;
  always @(posedge SCLK) begin
    first  <= D0;
    second <= D1;
  end
  assign Q = SCLK ? first : second;
endmodule

module DELAYG #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (input wire A, output wire Z);
  // About 25 ps per step.
  assign #(DEL_VALUE * 0.025) Z = A;
endmodule

module USRMCLK (input wire USRMCLKI, input wire USRMCLKTS);
endmodule

/* verilator lint_on ZERODLY */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on DECLFILENAME */
