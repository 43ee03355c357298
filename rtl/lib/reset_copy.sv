// Local copy of a domain reset, asserted at once and released one clock later.
module reset_copy (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  // The device loads every flip-flop with 0 at configuration, so the copy
  // starts asserted. Simulation needs the same start, because a root held
  // low from time zero gives the copy no negedge.
`ifndef SYNTHESIS
  initial rst_n = 1'b0;
`endif

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) rst_n <= 1'b0;
    else         rst_n <= 1'b1;
  end

endmodule
