// Full-width check of the window and EOFM record tests that path_merge takes a cycle early.
module merge_window_check (
  input logic        clk,
  input logic        rst_n,
  input logic        stage1_valid,
  input logic [31:0] sequence_number,
  input logic [31:0] reader,
  input logic [31:0] released,
  input logic [31:0] stream_start,
  input logic        boundary_any,
  input logic        stale,
  input logic        late,
  input logic        beyond,
  input logic        at_window_edge,
  input logic        at_reader,
  input logic        unreleased,
  input logic [7:0]  stream,
  input logic [7:0]  current_stream,
  input logic [7:0]  pending_stream,
  input logic        absent_expired,
  input logic        same_stream,
  input logic        pending_stall,
  input logic        may_switch,
  input logic        forward_oldest,
  input logic        forward_older,
  input logic        forward_newer,
  input logic        accept,
  input logic        stage2_valid,
  input logic [31:0] stage2_sequence,

  input logic        stage4_valid,
  input logic        jumped,
  input logic        stage4_eofm,
  input logic [15:0] stage4_frame,
  input logic [31:0] stage4_sequence,
  input logic [15:0] ended,
  input logic        eofm_valid,
  input logic [15:0] eofm_frame,
  input logic [31:0] eofm_next,
  input logic        record,

  input logic        advance,
  input logic [1:0]  link_next_valid,
  input logic [31:0] link_next_0,
  input logic [31:0] link_next_1,
  input logic [1:0]  drag,

  input logic        stage4_timed,
  input logic        first_time,
  input logic        timed_valid,
  input logic [15:0] timed_frame,
  input logic        earlier,
  input logic [23:0] stage4_arrival,
  input logic [23:0] timed_arrival
);

  function automatic logic frame_newer(input logic [15:0] f, input logic [15:0] e);
    logic [15:0] d;
    d = f - e;
    return d != 16'd0 && !d[15];
  endfunction

  function automatic logic stream_newer(input logic [7:0] s, input logic [7:0] t);
    logic [7:0] d;
    d = s - t;
    return d != 8'd0 && !d[7];
  endfunction

  // FULL COMPARES
  logic [31:0] distance, release_distance, start_distance;
  logic        late_full, beyond_full, edge_full, at_reader_full, unreleased_full;

  assign distance         = sequence_number - reader;
  assign release_distance = sequence_number - released;
  assign start_distance   = sequence_number - stream_start;
  assign late_full        = distance[31] || boundary_any && start_distance[31];
  assign beyond_full      = !distance[31] && distance[30:10] != '0;
  assign edge_full        = distance == 32'd1024;
  assign at_reader_full   = sequence_number == reader;
  assign unreleased_full  = release_distance[31:10] != '0;

  // An F some edges old can only hold a slot longer, so the unreleased
  // test may be set where the full one is not, never the other way.
  int compares = 0;
  logic [32:0] last_write = '0;        // {valid, sequence} of the accept on the last edge
  logic [32:0] write_before = '0;      // and on the edge before

  always_ff @(posedge clk) begin
    last_write   <= {accept, stage2_sequence};
    write_before <= last_write;
  end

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
      if ({same_stream, pending_stall, may_switch} !=
          {stream == current_stream, stream_newer(stream, current_stream) || stream == pending_stream,
           stream_newer(stream, current_stream) || absent_expired}) begin
        $display("FAIL window check: stream %0d, S %0d: same %b pending stall %b may switch %b", stream,
                 current_stream, same_stream, pending_stall, may_switch);
        $fatal(1, "stream test differs from the full compare");
      end
      if ({forward_oldest, forward_older, forward_newer} !=
          {write_before[32] && write_before[31:0] == sequence_number,
           last_write[32] && last_write[31:0] == sequence_number,
           stage2_valid && stage2_sequence == sequence_number}) begin
        $display("FAIL window check: sequence %0d: forward flags %b %b %b", sequence_number, forward_oldest,
                 forward_older, forward_newer);
        $fatal(1, "forward test differs from the full compare");
      end
      if (unreleased_full && !unreleased) begin
        $display("FAIL window check: sequence %0d, F %0d: slot taken as released", sequence_number, released);
        $fatal(1, "release test differs from the full compare");
      end
    end
  end

  // EOFM RECORD
  // The early test may only add a record of a frame that has already
  // ended, and only where no record of a later frame is live.
  logic [31:0] record_distance;
  logic        record_full, stale_allowed;
  int          records = 0;

  assign record_distance = stage4_sequence - eofm_next;
  assign record_full     = stage4_eofm && frame_newer(stage4_frame, ended) && (!eofm_valid || !record_distance[31]);
  assign stale_allowed   = !frame_newer(stage4_frame, ended) && !(eofm_valid && frame_newer(eofm_frame, ended));

  always_ff @(posedge clk) begin
    if (rst_n && stage4_valid && !jumped && stage4_eofm) begin
      records <= records + 1;
      if (record_full != record && !(record && stale_allowed)) begin
        $display("FAIL window check: EOFM of frame %0d, N %0d: record %b, full %b", stage4_frame, stage4_sequence,
                 record, record_full);
        $fatal(1, "EOFM record test differs from the full compare");
      end
    end
  end

  // FRAME TIME
  logic [23:0] arrival_lead;

  assign arrival_lead = stage4_arrival - timed_arrival;

  always_ff @(posedge clk) begin
    if (rst_n && stage4_valid && stage4_timed &&
        first_time != (!timed_valid || frame_newer(stage4_frame, timed_frame))) begin
      $display("FAIL window check: frame time of frame %0d: first %b", stage4_frame, first_time);
      $fatal(1, "frame time test differs from the full compare");
    end
    if (rst_n && stage4_valid && stage4_timed &&
        earlier != (timed_valid && stage4_frame == timed_frame && arrival_lead[23])) begin
      $display("FAIL window check: frame time of frame %0d: earlier %b", stage4_frame, earlier);
      $fatal(1, "earlier-copy test differs from the full compare");
    end
  end

  // HORIZON DRAG
  int drags = 0;

  always_ff @(posedge clk) begin
    if (rst_n && advance) begin
      drags <= drags + 1;
      if (link_next_valid[0] && drag[0] != (link_next_0 == reader) ||
          link_next_valid[1] && drag[1] != (link_next_1 == reader)) begin
        $display("FAIL window check: drag %b at R %0d, horizons %0d %0d", drag, reader, link_next_0, link_next_1);
        $fatal(1, "horizon drag differs from the full compare");
      end
    end
  end

  final $display("window check: %0d compares, %0d EOFM records and %0d advances tested, reader tests on %0d cycles",
                 compares, records, drags, reader_check.checks);

endmodule

bind path_merge merge_window_check window_check (
  .clk, .rst_n, .stage1_valid, .sequence_number(stage1.sequence_number), .reader, .released, .stream_start, .boundary_any,
  .stale(tests_next.stale), .late(tests_next.late), .beyond(tests_next.beyond),
  .at_window_edge(tests_next.at_window_edge), .at_reader(tests_next.at_reader),
  .unreleased(tests_next.unreleased),
  .stream(stage1.stream), .current_stream, .pending_stream, .absent_expired, .same_stream(tests_next.same_stream),
  .pending_stall(tests_next.pending_stall), .may_switch(tests_next.may_switch),
  .forward_oldest(tests_next.forward_oldest), .forward_older(tests_next.forward_older),
  .forward_newer(tests_next.forward_newer), .accept, .stage2_valid,
  .stage2_sequence(stage2.sequence_number),
  .stage4_valid, .jumped, .stage4_eofm, .stage4_frame(stage4.frame), .stage4_sequence(stage4.sequence_number),
  .ended(front_ended),
  .eofm_valid, .eofm_frame, .eofm_next, .record(stage4_eofm && stage4_after_end && stage4_above),
  .advance, .link_next_valid, .link_next_0(link_next[0]), .link_next_1(link_next[1]), .drag,
  .stage4_timed, .first_time(stage4_first_time), .timed_valid, .timed_frame,
  .earlier(stage4_earlier), .stage4_arrival(stage4.arrival), .timed_arrival
);

// Full-width check of the reader's rule tests, which path_merge takes in two registered steps.
module merge_reader_check (
  input logic        clk,
  input logic        rst_n,
  input logic [31:0] reader,
  input logic [7:0]  current_stream,
  input logic [7:0]  pending_stream,
  input logic [1:0]  link_next_valid,
  input logic [31:0] link_next [2],
  input logic [1:0]  head_valid,
  input logic [7:0]  head_stream [2],
  input logic [31:0] head_sequence [2],
  input logic [31:0] head_ring [2],
  input logic [31:0] known,
  input logic        boundary_any,
  input logic [31:0] boundary_start,
  input logic        eofm_valid,
  input logic [31:0] eofm_next,
  input logic [15:0] eofm_frame,
  input logic [15:0] ended,
  input logic [15:0] ended_plus,
  input logic        stage1_valid,
  input logic        stage2_valid,
  input logic        writer_busy,
  input logic [7:0]  carried_stream [3],
  input logic [31:0] carried_sequence [3],
  input logic [2:0]  carried_eofm,
  input logic        field_valid,
  input logic [21:0] field_sequence_high,
  input logic [15:0] field_frame,
  input logic [1:0]  past_link_seen,
  input logic [1:0]  past_head_seen,
  input logic        holds_seen,
  input logic        behind_known_seen,
  input logic        boundary_seen,
  input logic        frame_end_seen,
  input logic        new_found_seen,
  input logic        new_port_seen,
  input logic        field_ready_step,
  input logic        skip_step,
  input logic        end_of_stream,
  input logic        commit_now,
  input logic        act_valid,
  input logic        eofm_touched,
  input logic        jumped,
  input logic        token_valid,
  input logic        sync,
  input logic        advance,
  input logic        acting,
  input logic        tables_ready,
  input logic [1:0]  link_update,
  input logic [1:0]  link_take,
  input logic [31:0] link_horizon,
  input logic        known_update,
  input logic        known_take,
  input logic [31:0] horizon
);

  function automatic logic ahead(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] d;
    d = a - b;
    return a != b && !d[31];
  endfunction

  function automatic logic stream_newer(input logic [7:0] s, input logic [7:0] t);
    logic [7:0] d;
    d = s - t;
    return d != 8'd0 && !d[7];
  endfunction

  function automatic logic frame_newer(input logic [15:0] f, input logic [15:0] e);
    logic [15:0] d;
    d = f - e;
    return d != 16'd0 && !d[15];
  endfunction

  // FULL TESTS
  // Computed in one cycle as the one-step tests were, and compared two
  // edges later with the registered results.
  localparam int WIDTH = 13;
  logic [WIDTH-1:0] full, full_one, full_two, stepped;
  logic [1:0]       field_full, field_full_one;
  logic [1:0]       candidate;
  logic [2:0]       valid_header;
  logic             holds_full;

  always_comb begin
    valid_header = {writer_busy, stage2_valid, stage1_valid};
    holds_full = 1'b0;
    for (int i = 0; i < 3; i++)
      holds_full |= valid_header[i] && !carried_eofm[i] && (i == 2 || carried_stream[i] == current_stream) &&
                    carried_sequence[i] == reader;
    for (int p = 0; p < 2; p++)
      candidate[p] = head_valid[p] && head_stream[p] == pending_stream;
    for (int p = 0; p < 2; p++) begin
      full[p]     = link_next_valid[p] && ahead(link_next[p], reader);
      full[2 + p] = head_valid[p] && (head_stream[p] != current_stream ?
                                      stream_newer(head_stream[p], current_stream) :
                                      ahead(head_ring[p], reader));
    end
    full[4]  = holds_full;
    full[5]  = ahead(known, reader);
    full[6]  = boundary_any && boundary_start == reader;
    full[7]  = eofm_valid && eofm_next == reader && frame_newer(eofm_frame, ended);
    full[8]  = candidate != 2'b00;
    full[9]  = candidate == 2'b11 ? ahead(head_sequence[0], head_sequence[1]) : candidate[1];
    full[12:10] = '0;
    stepped  = {3'b000, new_port_seen, new_found_seen, frame_end_seen, boundary_seen, behind_known_seen, holds_seen,
                past_head_seen, past_link_seen};
    field_full = {field_valid && field_sequence_high == reader[31:10], frame_newer(field_frame, ended_plus)};
  end

  int   checks = 0;
  logic primed = 1'b0;
  logic primed_one = 1'b0;

  always_ff @(posedge clk) begin
    full_one       <= full;
    full_two       <= full_one;
    field_full_one <= field_full;
    primed_one     <= rst_n;
    primed         <= primed_one && rst_n;
    if (rst_n && primed) begin
      checks <= checks + 1;
      if (stepped != full_two) begin
        $display("FAIL reader check: R %0d: registered tests %b, full %b", reader, stepped, full_two);
        $fatal(1, "reader test differs from the full compare");
      end
      if ({field_ready_step, skip_step} != field_full_one) begin
        $display("FAIL reader check: R %0d: slot tests %b, full %b", reader, {field_ready_step, skip_step},
                 field_full_one);
        $fatal(1, "slot test differs from the full compare");
      end
    end
  end

  logic [31:0] known_gap;
  assign known_gap = horizon - known;

  // ACT TESTS
  // Taken an edge early in the design, and checked here on the values of
  // ACT. A sync never meets an action of the reader.
  always_ff @(posedge clk) begin
    if (rst_n && acting && act_valid != (!eofm_touched && !jumped && !token_valid)) begin
      $display("FAIL reader check: act_valid %b", act_valid);
      $fatal(1, "action void differs from its registers");
    end
    for (int p = 0; p < 2; p++) begin
      logic [31:0] gap;
      gap = link_horizon - link_next[p];
      if (rst_n && link_update[p] && link_next_valid[p] && link_take[p] != !gap[31]) begin
        $display("FAIL reader check: link_next %0d of port %0d, candidate %0d: take %b", link_next[p], p,
                 link_horizon, link_take[p]);
        $fatal(1, "horizon compare differs from the full compare");
      end
    end
    if (rst_n && known_update && known_take != !known_gap[31]) begin
      $display("FAIL reader check: K %0d, horizon %0d: take %b", known, horizon, known_take);
      $fatal(1, "K compare differs from the full compare");
    end
    if (rst_n && head_valid != 2'b00 && !tables_ready) begin
      $display("FAIL reader check: a head is valid before the tables are cleared");
      $fatal(1, "head valid before tables_ready");
    end
    if (rst_n && sync && (advance || end_of_stream || commit_now)) begin
      $display("FAIL reader check: sync together with an action of the reader");
      $fatal(1, "sync meets an action");
    end
  end

endmodule

bind path_merge merge_reader_check reader_check (
  .clk, .rst_n, .reader, .current_stream, .pending_stream, .link_next_valid, .link_next, .head_valid, .head_stream,
  .head_sequence, .head_ring, .known, .boundary_any(boundary_head_valid), .boundary_start(boundary_head_start), .eofm_valid, .eofm_next, .eofm_frame, .ended, .ended_plus, .stage1_valid,
  .stage2_valid, .writer_busy,
  .carried_stream('{stage1.stream, stage2.stream, writing.stream}),
  .carried_sequence('{stage1.sequence_number, stage2.sequence_number, writing.sequence_number}),
  .carried_eofm({writing.eofm, stage2.eofm, stage1.eofm}),
  .field_valid, .field_sequence_high, .field_frame, .past_link_seen, .past_head_seen, .holds_seen,
  .behind_known_seen, .boundary_seen, .frame_end_seen, .new_found_seen, .new_port_seen,
  .field_ready_step(field_valid_step && field_high_equal), .skip_step(!skip_equal && !skip_sign),
  .end_of_stream, .commit_now, .act_valid, .eofm_touched, .jumped, .token_valid,
  .sync(sync_eofm || sync_first), .advance, .acting(reader_state == ACT), .tables_ready,
  .link_update, .link_take, .link_horizon, .known_update, .known_take, .horizon
);
