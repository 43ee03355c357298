// Four-phase request and acknowledge transfer of a multi-bit value.
module handshake_sync #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  // The request, the acknowledge and both data registers have no reset. A
  // reset of one side alone then leaves the protocol in a legal phase, and a
  // transfer in flight completes once both clocks run.
  /* verilator lint_off PROCASSINIT */
  logic             request = 1'b0;
  logic             acknowledge = 1'b0;
  logic [WIDTH-1:0] held = '0;
  logic [WIDTH-1:0] captured = '0;
  logic             capture = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic             src_ack;
  logic             dst_req;

  // SOURCE SIDE
  sync_bit u_ack_sync (.clk(src_clk), .rst_n(1'b1), .d(acknowledge), .q(src_ack));

  // Ready is cleared through a flip-flop's asynchronous reset, which keeps
  // the reset net off the source's data paths.
  /* verilator lint_off PROCASSINIT */
  logic src_live = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) src_live <= 1'b0;
    else            src_live <= 1'b1;
  end

  assign src_ready = src_live && !request && !src_ack;

  always_ff @(posedge src_clk) begin
    if (src_valid && src_ready) begin
      held    <= src_data;
      request <= 1'b1;
    end else if (src_ack) begin
      request <= 1'b0;
    end
  end

  // DESTINATION SIDE
  sync_bit u_req_sync (.clk(dst_clk), .rst_n(1'b1), .d(request), .q(dst_req));

  // The capture enable reaches every data bit, so it comes from a register,
  // a cycle after the acknowledge rises. The source holds its data until it
  // has seen the acknowledge fall again, which is later still.
  always_ff @(posedge dst_clk) begin
    capture     <= dst_req && !acknowledge;
    if (capture) captured <= held;
    acknowledge <= dst_req;
  end

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) dst_valid <= 1'b0;
    else            dst_valid <= capture;
  end

  assign dst_data = captured;

endmodule
