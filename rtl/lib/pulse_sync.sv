// Toggle-based transfer of single-cycle pulses between clock domains.
module pulse_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  output logic src_busy,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  // The toggle and the level copy have no reset, so a reset of either side
  // alone never creates an edge. Pulses are dropped while a side is in reset.
  /* verilator lint_off PROCASSINIT */
  logic src_toggle = 1'b0;
  logic dst_level  = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic src_ack;
  logic dst_sampled;

  // SOURCE SIDE
  always_ff @(posedge src_clk) begin
    if (src_pulse && src_rst_n) src_toggle <= ~src_toggle;
  end

  sync_bit u_ack_sync (.clk(src_clk), .rst_n(1'b1), .d(dst_level), .q(src_ack));

  assign src_busy = src_toggle ^ src_ack;

  // DESTINATION SIDE
  sync_bit u_req_sync (.clk(dst_clk), .rst_n(1'b1), .d(src_toggle), .q(dst_sampled));

  always_ff @(posedge dst_clk) dst_level <= dst_sampled;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) dst_pulse <= 1'b0;
    else            dst_pulse <= dst_sampled != dst_level;
  end

endmodule
