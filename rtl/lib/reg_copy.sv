// Register copy that synthesis keeps apart from its twins, so each copy drives one part of a wide fan-out.
module reg_copy (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) q <= 1'b0;
    else        q <= d;
  end

endmodule
