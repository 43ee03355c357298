// Two-entry output queue, so a port's ready never reaches the logic that fills it.
module idwt_skid #(
  parameter int WIDTH = 21
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             space,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] second;
  logic [1:0]       count;
  logic             pop;

  assign pop       = out_valid && out_ready;
  assign out_valid = count != 2'd0;
  assign space     = count != 2'd2;

  // The caller pushes only when space is set, which never depends on out_ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) count <= '0;
    else        count <= count + 2'(push) - 2'(pop);
  end

  // The data registers also load when no valid entry depends on the value,
  // so their selects need neither push nor the caller's decision behind it.
  always_ff @(posedge clk) begin
    if (count == 2'd0 || (count == 2'd1 && pop)) out_data <= push_data;
    else if (count == 2'd2 && pop)               out_data <= second;

    if (count != 2'd2 || pop) second <= push_data;
  end

endmodule
