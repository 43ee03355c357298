// Multi-stage synchronizer for one level signal.
module sync_bit #(
  parameter int STAGES      = 2,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // The keep attribute stops yosys from merging or retiming the chain. The
  // initial value matters where rst_n is tied high.
  /* verilator lint_off PROCASSINIT */
  (* keep, async_reg = "true" *) logic [STAGES-1:0] chain = {STAGES{RESET_VALUE}};
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) chain <= {STAGES{RESET_VALUE}};
    else        chain <= {chain[STAGES-2:0], d};
  end

  assign q = chain[STAGES-1];

endmodule
