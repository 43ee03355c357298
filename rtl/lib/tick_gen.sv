// Periodic tick and free-running tick count, 10 us of mem_clk by default.
module tick_gen #(
  parameter int CLOCK_HZ    = 150_000_000,
  parameter int TICK_HZ     = 100_000,
  parameter int COUNT_WIDTH = 24
) (
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   tick,
  output logic [COUNT_WIDTH-1:0] tick_count
);

  localparam int PERIOD = CLOCK_HZ / TICK_HZ;
  localparam int CW     = $clog2(PERIOD);

  logic [CW-1:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= '0;
      tick       <= 1'b0;
      tick_count <= '0;
    end else begin
      tick  <= phase == CW'(PERIOD - 1);
      phase <= phase == CW'(PERIOD - 1) ? '0 : phase + 1'b1;
      if (tick) tick_count <= tick_count + 1'b1;
    end
  end

endmodule
