// Both SRAM pin sets with the test copy of the read capture and optional logic of their own.
module capture_variant_top #(
  parameter int CONTROL_SETS = 1,
  parameter int CAPTURE_BITS = 36,
  parameter bit DUPLICATE    = 0,
  parameter int EXTRA        = 0   // further mem_clk registers, unrelated to the pins
) (
  input  logic        ref_clk,
  input  logic [3:0]  control,
  output logic        sram_a_clk,
  output logic [18:0] sram_a_addr,
  output logic        sram_a_ce_n,
  output logic        sram_a_we_n,
  output logic        sram_a_adv_ld,
  output logic [3:0]  sram_a_bw_n,
  inout  wire  [35:0] sram_a_dq,
  output logic        sram_b_clk,
  output logic [18:0] sram_b_addr,
  output logic        sram_b_ce_n,
  output logic        sram_b_we_n,
  output logic        sram_b_adv_ld,
  output logic [3:0]  sram_b_bw_n,
  inout  wire  [35:0] sram_b_dq,
  output logic        parity
);

  // CLOCKS
  logic mem_clk;
  logic sram_rd_clk;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(6), .FEEDBK_PATH("INT_OP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(5), .CLKOS_FPHASE(5)
  ) u_pll (
    .CLKI(ref_clk), .CLKFB(1'b0), .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(mem_clk), .CLKOS(sram_rd_clk), .CLKOS2(), .CLKOS3(),
    .LOCK(), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // SRAM PIN SETS
  // SRAM B comes first here, the reverse of capture_top.
  logic parity_a;
  logic parity_b;

  variant_side #(.CONTROL_SETS(CONTROL_SETS), .CAPTURE_BITS(CAPTURE_BITS), .DUPLICATE(DUPLICATE)) u_sram_b (
    .mem_clk, .sram_rd_clk, .control(~control),
    .sram_clk(sram_b_clk), .sram_addr(sram_b_addr), .sram_ce_n(sram_b_ce_n), .sram_we_n(sram_b_we_n),
    .sram_adv_ld(sram_b_adv_ld), .sram_bw_n(sram_b_bw_n), .sram_dq(sram_b_dq), .parity(parity_b)
  );

  variant_side #(.CONTROL_SETS(CONTROL_SETS), .CAPTURE_BITS(CAPTURE_BITS), .DUPLICATE(DUPLICATE)) u_sram_a (
    .mem_clk, .sram_rd_clk, .control,
    .sram_clk(sram_a_clk), .sram_addr(sram_a_addr), .sram_ce_n(sram_a_ce_n), .sram_we_n(sram_a_we_n),
    .sram_adv_ld(sram_a_adv_ld), .sram_bw_n(sram_a_bw_n), .sram_dq(sram_a_dq), .parity(parity_a)
  );

  // OTHER LOGIC
  // A plain shift chain, so that each register packs alone and can be bound
  // to any flip-flop by a test script.
  logic extra_out;

  if (EXTRA > 1) begin : g_extra
    logic [EXTRA-1:0] chain;
    always_ff @(posedge mem_clk) chain <= {chain[EXTRA-2:0], chain[EXTRA-1] ^ control[0]};
    assign extra_out = chain[EXTRA-1];
  end else begin : g_none
    assign extra_out = 1'b0;
  end

  assign parity = parity_a ^ parity_b ^ extra_out;

endmodule

module variant_side #(
  parameter int CONTROL_SETS = 1,
  parameter int CAPTURE_BITS = 36,
  parameter bit DUPLICATE    = 0
) (
  input  logic        mem_clk,
  input  logic        sram_rd_clk,
  input  logic [3:0]  control,
  output logic        sram_clk,
  output logic [18:0] sram_addr,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld,
  output logic [3:0]  sram_bw_n,
  inout  wire  [35:0] sram_dq,
  output logic        parity
);

  logic [35:0] pattern;
  logic [35:0] rdata;

  always_ff @(posedge mem_clk) pattern <= {pattern[34:0], control[0]} ^ {control[1], pattern[35:1]};

  sram_io_variant #(.CONTROL_SETS(CONTROL_SETS), .CAPTURE_BITS(CAPTURE_BITS), .DUPLICATE(DUPLICATE)) u_io (
    .mem_clk, .sram_rd_clk,
    .addr({15'd0, control}), .ce_n(control[1]), .we_n(control[2]), .bw_n(control), .wdata(pattern),
    .drive(control[3]), .rdata,
    .sram_clk, .sram_addr, .sram_ce_n, .sram_we_n, .sram_adv_ld, .sram_bw_n, .sram_dq
  );

  always_ff @(posedge mem_clk) parity <= ^rdata;

endmodule
