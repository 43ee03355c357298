// Merge of the error event streams into the single write port of the error log.
module event_log_merge #(
  parameter int SOURCES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [SOURCES-1:0]       event_valid,
  input  logic [SOURCES-1:0][27:0] event_entry,
  input  logic [SOURCES-1:0]       event_lost,

  output logic                     log_valid,
  output logic [27:0]              log_entry
);

  localparam logic [3:0] OVERFLOW_UNIT = 4'hF;

  logic [SOURCES-1:0]       pending;
  logic [SOURCES-1:0][27:0] held;
  logic [SOURCES-1:0]       overflow;
  logic [SOURCES-1:0]       take_entry;
  logic [SOURCES-1:0]       take_overflow;

  // PICK ONE PER CYCLE
  // An overflow note goes ahead of its source's entry, so the log shows where
  // events were dropped.
  always_comb begin
    take_entry    = '0;
    take_overflow = '0;
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (overflow[s] || pending[s]) begin
        take_entry    = '0;
        take_overflow = '0;
        if (overflow[s]) take_overflow[s] = 1'b1;
        else             take_entry[s]    = 1'b1;
      end
    end
  end

  // A new event of a source that still has one waiting replaces it and is
  // noted as an overflow.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending   <= '0;
      held      <= '0;
      overflow  <= '0;
      log_valid <= 1'b0;
      log_entry <= '0;
    end else begin
      log_valid <= |(take_entry | take_overflow);
      for (int s = 0; s < SOURCES; s++) begin
        if (take_overflow[s]) log_entry <= {OVERFLOW_UNIT, 8'(s), 16'h0000};
        if (take_entry[s])    log_entry <= held[s];
      end

      for (int s = 0; s < SOURCES; s++) begin
        if (take_entry[s])    pending[s]  <= 1'b0;
        if (take_overflow[s]) overflow[s] <= 1'b0;
        if (event_valid[s]) begin
          held[s]    <= event_entry[s];
          pending[s] <= 1'b1;
          if (event_lost[s] || (pending[s] && !take_entry[s])) overflow[s] <= 1'b1;
        end
      end
    end
  end

endmodule
