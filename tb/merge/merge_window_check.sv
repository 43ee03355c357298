// Full-width check of the window tests that path_merge takes from its lagging head offsets.
module merge_window_check (
  input logic        clk,
  input logic        rst_n,
  input logic        stage1_valid,
  input logic [31:0] sequence_number,
  input logic [31:0] reader,
  input logic [31:0] released,
  input logic        old_pending,
  input logic [31:0] old_end,
  input logic        old_full,
  input logic        stale,
  input logic        late,
  input logic        beyond,
  input logic        at_window_edge,
  input logic        at_reader,
  input logic        unreleased
);

  // FULL COMPARES
  logic [31:0] distance, release_distance;
  logic [9:0]  old_slot_gap, old_span;
  logic        late_full, beyond_full, edge_full, at_reader_full, unreleased_full;

  assign distance         = sequence_number - reader;
  assign release_distance = sequence_number - released;
  assign late_full        = distance[31];
  assign beyond_full      = !distance[31] && distance[30:10] != '0;
  assign edge_full        = distance == 32'd1024;
  assign at_reader_full   = sequence_number == reader;
  assign old_slot_gap     = sequence_number[9:0] - released[9:0];
  assign old_span         = old_end[9:0] - released[9:0];
  assign unreleased_full  = old_pending ? old_full || old_slot_gap < old_span : release_distance[31:10] != '0;

  // An F one edge old can only hold a slot longer, so the unreleased test
  // may be set where the full one is not, never the other way.
  int compares = 0;

  always_ff @(posedge clk) begin
    if (rst_n && stage1_valid && !stale) begin
      compares <= compares + 1;
      if ({late, beyond, at_window_edge, at_reader} !=
          {late_full, beyond_full, edge_full, at_reader_full}) begin
        $display("FAIL window check: sequence %0d, R %0d: late %b beyond %b edge %b at R %b, full %b %b %b %b",
                 sequence_number, reader, late, beyond, at_window_edge, at_reader,
                 late_full, beyond_full, edge_full, at_reader_full);
        $fatal(1, "window test differs from the full compare");
      end
      if (unreleased_full && !unreleased) begin
        $display("FAIL window check: sequence %0d, F %0d: slot taken as released", sequence_number, released);
        $fatal(1, "release test differs from the full compare");
      end
    end
  end

  final $display("window check: %0d compares", compares);

endmodule

bind path_merge merge_window_check window_check (
  .clk, .rst_n, .stage1_valid, .sequence_number(stage1.sequence_number), .reader, .released, .old_pending, .old_end, .old_full,
  .stale(tests_next.stale), .late(tests_next.late), .beyond(tests_next.beyond),
  .at_window_edge(tests_next.at_window_edge), .at_reader(tests_next.at_reader),
  .unreleased(tests_next.unreleased)
);
