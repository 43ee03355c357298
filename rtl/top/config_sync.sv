// Register-bus setting carried into another clock domain.
module config_sync #(
  parameter int               WIDTH       = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_value,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_value,
  output logic             dst_loaded     // dst_value delivered since the reset
);

  logic             src_ready;
  logic             dst_valid;
  logic [WIDTH-1:0] dst_data;

  // The value is offered again as soon as the previous copy is acknowledged,
  // so a change arrives within one handshake round (about four clocks of each
  // side) and an unchanged value is rewritten with itself.
  handshake_sync #(.WIDTH(WIDTH)) u_handshake (
    .src_clk, .src_rst_n, .src_valid(src_ready), .src_ready, .src_data(src_value),
    .dst_clk, .dst_rst_n, .dst_valid, .dst_data
  );

  // Held at the register's reset value while the destination is in reset.
  // The register may have been written meanwhile, so the destination must
  // wait for dst_loaded before it acts on the value.
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_value  <= RESET_VALUE;
      dst_loaded <= 1'b0;
    end else if (dst_valid) begin
      dst_value  <= dst_data;
      dst_loaded <= 1'b1;
    end
  end

endmodule
