// Bench-only EHXPLLL whose outputs are driven by the Verilator harness.
`timescale 1ns / 1ps

// The module stands in for the primitive, so it keeps the primitive's name,
// ports and parameters, most of which it does not use.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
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

  localparam int FEEDBACK_DIV = FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS"  ? CLKOS_DIV  :
                                FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2" ? CLKOS2_DIV :
                                FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3" ? CLKOS3_DIV :
                                CLKOP_DIV;

  // SETTINGS READ BY THE HARNESS
  // The VCO runs at CLKI * multiplier / CLKI_DIV. Phases are in 1/8 VCO cycles.
  int unsigned bench_multiplier /*verilator public_flat_rd*/;
  int unsigned bench_input_div  /*verilator public_flat_rd*/;
  int unsigned bench_div [4]    /*verilator public_flat_rd*/;
  int          bench_phase [4]  /*verilator public_flat_rd*/;
  logic [3:0]  bench_enable     /*verilator public_flat_rd*/;

  initial begin
    bench_multiplier = CLKFB_DIV * FEEDBACK_DIV;
    bench_input_div  = CLKI_DIV;
    bench_div[0]     = CLKOP_DIV;
    bench_div[1]     = CLKOS_DIV;
    bench_div[2]     = CLKOS2_DIV;
    bench_div[3]     = CLKOS3_DIV;
    bench_phase[0]   = (CLKOP_CPHASE  - (CLKOP_DIV  - 1)) * 8 + CLKOP_FPHASE;
    bench_phase[1]   = (CLKOS_CPHASE  - (CLKOS_DIV  - 1)) * 8 + CLKOS_FPHASE;
    bench_phase[2]   = (CLKOS2_CPHASE - (CLKOS2_DIV - 1)) * 8 + CLKOS2_FPHASE;
    bench_phase[3]   = (CLKOS3_CPHASE - (CLKOS3_DIV - 1)) * 8 + CLKOS3_FPHASE;
    bench_enable     = {CLKOS3_ENABLE == "ENABLED", CLKOS2_ENABLE == "ENABLED",
                        CLKOS_ENABLE == "ENABLED", CLKOP_ENABLE == "ENABLED"};
  end

  // OUTPUTS DRIVEN BY THE HARNESS
  logic [3:0] bench_clocks /*verilator public_flat_rw*/;
  logic       bench_locked /*verilator public_flat_rw*/;

  assign CLKOP    = bench_clocks[0];
  assign CLKOS    = bench_clocks[1];
  assign CLKOS2   = bench_clocks[2];
  assign CLKOS3   = bench_clocks[3];
  assign LOCK     = bench_locked && !RST;
  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on DECLFILENAME */
