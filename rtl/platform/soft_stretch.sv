// Request pulse from another domain stretched to 32 cycles of clk.
module soft_stretch (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic request,
  input  logic clk,
  output logic active
);

  logic       arrived;
  /* verilator lint_off PROCASSINIT */
  logic [5:0] remaining = '0;
  /* verilator lint_on PROCASSINIT */

  pulse_sync u_sync (.src_clk(src_clk), .src_rst_n(src_rst_n), .src_pulse(request), .src_busy(),
                     .dst_clk(clk), .dst_rst_n(1'b1), .dst_pulse(arrived));

  // The counter has no reset because it drives the reset of its own domain.
  always_ff @(posedge clk) begin
    if (arrived)          remaining <= 6'd32;
    else if (remaining != 0) remaining <= remaining - 1'b1;
  end

  assign active = remaining != 0;

endmodule
