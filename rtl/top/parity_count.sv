// Saturating count of the ring parity reports of the parser and the decoders.
module parity_count #(
  parameter int READERS = 17
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [READERS-1:0] report,     // one-cycle pulses, registered at each reader
  output logic [30:0]        count
);

  localparam int SUM_BITS = $clog2(READERS + 1);

  // The reports come from across the die, so they are registered once here
  // before the adder tree.
  logic [READERS-1:0]  report_q;
  logic [SUM_BITS-1:0] cycle_sum;
  logic [SUM_BITS-1:0] cycle_sum_q;
  logic [31:0]         total;

  always_comb begin
    cycle_sum = '0;
    for (int i = 0; i < READERS; i++)
      cycle_sum = cycle_sum + SUM_BITS'(report_q[i]);
  end

  assign total = {1'b0, count} + 32'(cycle_sum_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_q    <= '0;
      cycle_sum_q <= '0;
      count       <= '0;
    end else begin
      report_q    <= report;
      cycle_sum_q <= cycle_sum;
      count       <= total[31] ? '1 : total[30:0];
    end
  end

endmodule
