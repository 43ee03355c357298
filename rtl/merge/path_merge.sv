// Merge of both receive FIFOs into the codestream ring, with the slot token reader.
module path_merge #(
  parameter int DEAD_TICKS = 100_000     // 1 s without a live port drops the sync
) (
  input  logic        clk,
  input  logic        rst_n,

  // RECEIVE FIFOS
  input  logic [1:0]  fifo_valid,
  output logic [1:0]  fifo_ready,
  input  logic [35:0] fifo_data [2],
  input  logic [1:0]  fifo_commit,          // a commit became readable

  input  logic [1:0]  port_reset,           // receive domain in reset, synchronized
  output logic [1:0]  port_reset_ack,

  input  logic        tick,                 // 10 us
  input  logic [23:0] tick_count,

  // SRAM B PORT
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [20:0] req_addr,
  output logic [35:0] req_wdata,
  output logic [3:0]  req_byte_en,
  input  logic        rsp_valid,
  input  logic [35:0] rsp_rdata,

  // SLOT TOKENS
  output logic        token_valid,
  input  logic        token_ready,
  output logic [1:0]  token_kind,
  output logic [31:0] token_sequence,
  output logic [9:0]  token_slot,
  output logic [10:0] token_length,
  output logic        token_first,
  output logic        token_last,
  output logic [15:0] token_frame,
  output logic [5:0]  token_tile,
  output logic [31:0] token_offset,
  output logic [15:0] token_marker,

  input  logic        release_valid,
  input  logic [31:0] release_sequence,

  output logic        frame_time_valid,
  output logic [15:0] frame_time_frame,
  output logic [23:0] frame_time_tick,

  // STATUS
  output logic [30:0] merge_accepted,
  output logic [30:0] merge_duplicates,
  output logic [30:0] merge_late,
  output logic [30:0] merge_lost,
  output logic [30:0] merge_restarts,
  output logic [31:0] read_sequence,
  output logic [7:0]  stream,
  output logic        stream_locked,
  output logic        event_valid,
  output logic [7:0]  event_code,
  output logic [15:0] event_frame
);

  localparam logic [1:0] KIND_DATA       = 2'd0;
  localparam logic [1:0] KIND_LOST       = 2'd1;
  localparam logic [1:0] KIND_FRAME_END  = 2'd2;
  localparam logic [1:0] KIND_STREAM_END = 2'd3;

  localparam logic [7:0] EVENT_LOST      = 8'h01;
  localparam logic [7:0] EVENT_RESTART   = 8'h02;

  localparam int LOSS_TICKS    = 21;     // at least 200 us
  localparam int SWITCH_TICKS  = 101;    // at least 1 ms
  localparam int ABSENT_TICKS  = 1001;   // at least 10 ms without the current stream
  localparam int DRAIN_CYCLES  = 63;     // FIFO seen empty before a port reset is acknowledged

  // SERIAL ARITHMETIC
  // Equal values need no test here, so only the sign of the difference is used.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] serial_max(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] d;
    d = b - a;
    return d[31] ? a : b;
  endfunction

  function automatic logic not_after(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] d;
    d = b - a;
    return !d[31];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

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

  // MERGE STATE
  logic        synced;
  logic [7:0]  current_stream;        // S
  logic [31:0] reader;                // R
  logic [31:0] released;              // F
  logic [31:0] known;                 // K
  logic [31:0] link_next [2];
  logic [1:0]  link_next_valid;
  logic [15:0] ended;                 // E
  logic [15:0] ended_plus;            // E + 1, a cycle after E moves
  logic        eofm_valid;
  logic [15:0] eofm_frame;
  logic [31:0] eofm_next;
  logic        pending;
  logic [7:0]  pending_stream;
  logic        committing;
  logic [9:0]  absent_ticks;          // ticks without a current-stream header
  logic        absent_expired;
  logic        current_seen;          // a current-stream header decided on the last edge
  logic [31:0] delta;                 // ring sequence less transport sequence of S
  logic [31:0] stream_start;          // first ring sequence of S
  logic [15:0] front_ended;           // E of the newest boundary, or E with none queued
  logic [31:0] reader_delta;          // delta of the stream the reader is in
  logic        tables_ready;
  logic        commit_now;            // the front end switches to the pending stream
  logic        boundary_any;          // a boundary is queued for the reader
  logic        boundary_full;
  logic        boundary_head_valid;   // boundary_any, registered with the head entry
  logic [31:0] boundary_head_start;   // b of the oldest boundary, registered

  // PORT READERS
  logic [1:0]  head_valid;
  logic [31:0] head_sequence [2];
  logic [7:0]  head_stream [2];
  logic [1:0]  head_first, head_last, head_eofm;
  logic [15:0] head_frame [2];
  logic [5:0]  head_tile [2];
  logic [31:0] head_offset [2];
  logic [15:0] head_marker [2];
  logic [10:0] head_length [2];
  logic [23:0] head_arrival [2];
  logic [1:0]  command_valid;
  logic        command_keep;
  logic [1:0]  payload_valid, payload_ready;
  logic [35:0] payload_data [2];
  logic [1:0]  reader_idle;

  for (genvar p = 0; p < 2; p++) begin : port
    merge_port_reader reader (
      .clk, .rst_n, .enable(tables_ready),
      .fifo_valid(fifo_valid[p]), .fifo_ready(fifo_ready[p]), .fifo_data(fifo_data[p]),
      .fifo_commit(fifo_commit[p]), .tick_count,
      .head_valid(head_valid[p]), .head_sequence(head_sequence[p]), .head_stream(head_stream[p]),
      .head_first(head_first[p]), .head_last(head_last[p]), .head_eofm(head_eofm[p]),
      .head_frame(head_frame[p]), .head_tile(head_tile[p]), .head_offset(head_offset[p]),
      .head_marker(head_marker[p]), .head_length(head_length[p]), .head_arrival(head_arrival[p]),
      .command_valid(command_valid[p]), .command_keep,
      .payload_valid(payload_valid[p]), .payload_ready(payload_ready[p]),
      .payload_data(payload_data[p]),
      .idle(reader_idle[p])
    );
  end

  // PORT LIVENESS
  // A port is live while out of reset, and waited for while live or while
  // its FIFO still holds committed datagrams.
  logic [1:0] live, holds_data, waited_for;

  assign live       = ~port_reset;
  assign holds_data = fifo_valid | ~reader_idle;
  assign waited_for = live | holds_data;

  // TABLES
  logic         tag_write, tag_read;
  logic [9:0]   tag_write_slot, tag_read_slot;
  logic [35:0]  tag_write_data, tag_read_data;
  logic         field_write, field_read;
  logic [9:0]   field_write_slot, field_read_slot;
  logic [107:0] field_write_data, field_read_data;

  merge_tables tables (
    .clk, .rst_n, .ready(tables_ready),
    .tag_write, .tag_write_slot, .tag_write_data,
    .tag_read, .tag_read_slot, .tag_read_data,
    .field_write, .field_write_slot, .field_write_data,
    .field_read, .field_read_slot, .field_read_data
  );

  // HEADER SNAPSHOT
  typedef struct packed {
    logic        port;
    logic [31:0] sequence_number;
    logic [7:0]  stream;
    logic        first;
    logic        last;
    logic        eofm;
    logic [15:0] frame;
    logic [5:0]  tile;
    logic [31:0] offset;
    logic [15:0] marker;
    logic [10:0] length;
    logic [23:0] arrival;
  } header_t;

  logic [31:0] head_ring [2];         // head sequence + delta

  function automatic header_t header_of(input logic p);
    header_t h;
    h.port            = p;
    h.sequence_number = head_ring[p];
    h.stream          = head_stream[p];
    h.first           = head_first[p];
    h.last            = head_last[p];
    h.eofm            = head_eofm[p];
    h.frame           = head_frame[p];
    h.tile            = head_tile[p];
    h.offset          = head_offset[p];
    h.marker          = head_marker[p];
    h.length          = head_length[p];
    h.arrival         = head_arrival[p];
    return h;
  endfunction

  // Tests of stage 1 against the merge state
  typedef struct packed {
    logic same_stream;
    logic pending_stall;    // newer, or the pending stream itself
    logic may_switch;       // newer, or older with no current-stream header for 10 ms
    logic late;             // q - R at or above 2^31
    logic beyond;           // q - R in [1,024, 2^31)
    logic at_window_edge;   // q - R exactly 1,024
    logic at_reader;        // q = R
    logic unreleased;       // q - F at or above 1,024
    logic forward_oldest;   // the tag write in its register had this sequence
    logic forward_older;    // the tag write before last had this sequence
    logic forward_newer;    // the header deciding in stage 3 has this sequence
    logic stale;            // R jumped while the offsets were in flight
  } tests_t;

  // Stage 1 classifies the header as far as it can without the tag, the
  // ring writer, the port's reset and an advance of R on the edge into
  // stage 3. Each pair is indexed by that advance.
  typedef struct packed {
    logic       sync_eofm;
    logic       sync_first;
    logic       sync_any;           // either sync
    logic       drop_other;         // no S yet, neither EOFM nor first of a frame
    logic       stall_other;        // stalled behind the pending switch
    logic       drop_old;           // older stream, or a switch already pending
    logic       switch_live;        // SET_PENDING on a live port, else a late drop
    logic       current;            // a header of the current stream
    logic [1:0] eofm_take;
    logic [1:0] eofm_late;
    logic [1:0] data_late;
    logic [1:0] data_hold;          // outside the window or slot not released
    logic [1:0] data_go;            // duplicate, writer busy or accept
    logic [1:0] pop_sure_0;         // popped whatever the late facts, port 0
    logic [1:0] pop_sure_1;
    logic [1:0] pop_go_0;           // data_go of port 0
    logic [1:0] pop_go_1;
    logic [1:0] pop_switch;         // switch_live, by port
    logic       forward;            // the tag write before last, or the accept on this edge, had q
  } plan_t;

  // PIPELINE REGISTERS
  logic       stage1_valid, stage2_valid, stage4_valid;
  header_t    stage1, stage2;
  /* verilator lint_off UNUSEDSIGNAL */
  header_t    stage4;                 // only the horizon fields are used
  /* verilator lint_on UNUSEDSIGNAL */
  plan_t      plan;
  logic [31:0] stage2_next;           // q + 1
  logic [31:0] stage2_mark;           // q for an EOFM, else q + 1
  logic [15:0] stage2_sync_ended;     // E after a sync on this header
  logic       last_port;
  logic [1:0] eligible;
  logic       select_valid;
  logic       select_port;
  logic       freeze;                 // the reader is testing the pipeline for R
  logic       commit_freeze;          // the stream switch is emptying the pipeline
  logic [1:0] port_taken;             // a header of the port in stage 1 or 2, or its pop due
  logic       jump;                   // R, S or the pending stream changed other than by one
  logic       jumped;
  logic       jumped_again;           // jumped, an edge later
  logic       advanced;               // R moved on by one on the last edge
  logic       accept;

  // STAGE 0, ARBITRATION
  // The port tests are registered. On each edge a port's header moves from
  // stage 0 to 1 or from 1 to 2, or its decision sets the pop.
  logic [1:0] pop;

  // A head is valid only after the tables are cleared, so tables_ready is
  // left out here. The bound checker asserts it.
  always_comb begin
    for (int p = 0; p < 2; p++)
      eligible[p] = !freeze && !commit_freeze && head_valid[p] && !port_taken[p];
    select_valid = eligible != 2'b00;
    select_port  = eligible == 2'b11 ? !last_port : eligible[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      port_taken <= '0;
    else
      for (int p = 0; p < 2; p++)
        port_taken[p] <= select_valid && select_port == 1'(p) || stage1_valid && stage1.port == 1'(p) ||
                         pop[p];
  end

  // The read address takes its port from two kept terms of its own, so
  // that each address bit is one LUT behind them and the wide header mux
  // does not load them. The freeze terms only gate the read.
  (* keep *) logic second_free;       // port 1 holds a head not yet taken
  (* keep *) logic first_yields;      // port 0 holds none, or had the last turn

  assign second_free   = head_valid[1] && !port_taken[1];
  assign first_yields  = !(head_valid[0] && !port_taken[0]) || !last_port;
  assign tag_read      = select_valid;
  assign tag_read_slot = second_free && first_yields ? head_ring[1][9:0] : head_ring[0][9:0];

  // HEAD OFFSETS
  // The ring sequence of each head is registered, and its distance from R,
  // F and the start of S a cycle later, so the offsets lag R and F by one
  // edge and delta by two. A head's sequence is loaded four words before
  // the head is valid, so the offsets always belong to the head. Stage 1
  // corrects the R offset for the one advance that can fall in the two
  // edges since, and a jump in the four edges up to the decision voids the
  // tests.
  //
  // While the reader is behind the start of S, a sequence of S below that
  // start is late although it is not below R. It would otherwise land in a
  // slot of the stream before. Once R reaches the start the R test covers
  // it, which keeps the start test clear of wrap.
  typedef struct packed {
    logic negative;         // bit 31 set
    logic minimum;          // exactly 2^31
    logic outside;          // bits 30 to 10 not all zero
    logic zero;
    logic one;
    logic at_edge;          // 1,024
    logic past_edge;        // 1,025
  } offset_t;

  logic [31:0] head_distance [2];     // sequence - R
  logic [1:0]  head_level;            // sequence = R, registered with the distance
  logic [1:0]  head_other_step;       // stream not S, registered with the rule tests
  logic [1:0]  head_newer_step;       // stream newer than S
  logic [1:0]  pending_head;          // of the pending stream
  logic [31:0] head_release [2];      // sequence - F
  logic [1:0]  head_early;            // sequence below the start of S
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] head_lead_start [2];   // only the sign is used
  /* verilator lint_on UNUSEDSIGNAL */

  // The tests of each port are kept as nets ahead of the port choice of
  // stage 0, because the LUT mapper otherwise picks the difference first
  // and puts the late choice in front of the compares.
  (* keep *) offset_t    port0_offset, port1_offset;
  (* keep *) logic [1:0] head_held;

  // The compare with R is taken as kept pairs of bits, so that synthesis
  // does not build it from the subtractor's bit sums.
  (* keep *) logic [15:0] level_pairs [2];

  always_comb
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < 16; i++)
        level_pairs[p][i] = head_ring[p][2 * i +: 2] == reader[2 * i +: 2];

  always_comb
    for (int p = 0; p < 2; p++)
      head_lead_start[p] = head_ring[p] - stream_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        head_ring[p]       <= '0;
        head_distance[p]   <= '0;
        head_release[p]    <= '0;
      end
      head_level <= '0;
      head_early <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        head_ring[p]       <= head_sequence[p] + delta;
        head_distance[p]   <= head_ring[p] - reader;
        head_level[p]      <= &level_pairs[p];
        head_release[p]    <= head_ring[p] - released;
        head_early[p]      <= boundary_any && head_lead_start[p][31];
      end
    end
  end

  always_comb
    for (int p = 0; p < 2; p++)
      head_held[p] = head_release[p][31:10] != '0;

  // The zero test is registered beside the difference, which keeps its
  // reduction off the reader's head tests.
  function automatic offset_t offset_of(input logic [31:0] d, input logic level);
    offset_t o;
    o.negative  = d[31];
    o.minimum   = d == 32'h8000_0000;
    o.outside   = d[30:10] != '0;
    o.zero      = level;
    o.one       = d == 32'd1;
    o.at_edge   = d == 32'd1024;
    o.past_edge = d == 32'd1025;
    return o;
  endfunction

  assign port0_offset = offset_of(head_distance[0], head_level[0]);
  assign port1_offset = offset_of(head_distance[1], head_level[1]);

  // STAGE 1, TESTS
  offset_t     stage1_offset;
  logic        stage1_lag;            // R advanced on the edge after the offset was taken
  logic        stage1_void;           // a jump on that edge or the one before
  logic        stage1_held;           // q - F at or above 1,024, F one edge old
  logic        stage1_early;          // q below the start of S
  logic        stage1_other;          // stream not S on that edge
  logic        stage1_newer;          // stream newer than S on that edge
  logic        stage1_pending;        // the pending stream on that edge
  logic        shifted;               // R is one above the offset
  logic        accepted;              // tag write of an accept on the last edge
  logic        written;               // the tag write register held an accept on the last edge
  logic [1:0]  write_equal;           // head sequence equal to that write on the last edge
  logic [1:0]  newer_equal;           // head sequence equal to stage 1's on the last edge
  logic [1:0]  older_equal;           // head sequence equal to stage 2's on the last edge
  tests_t      tests_next;

  // An offset one above the true one moves each window test by one.
  always_comb begin
    shifted = stage1_lag || advanced;
    // The stream tests are an edge old as well. S and the pending stream
    // change only with a jump, which voids the tests.
    tests_next.same_stream    = !stage1_other;
    tests_next.pending_stall  = stage1_newer || stage1_pending;
    tests_next.may_switch     = stage1_newer || absent_expired;
    if (shifted) begin
      tests_next.late           = stage1_offset.negative && !stage1_offset.minimum || stage1_offset.zero ||
                                  stage1_early;
      tests_next.beyond         = !stage1_offset.negative && stage1_offset.outside && !stage1_offset.at_edge ||
                                  stage1_offset.minimum;
      tests_next.at_window_edge = stage1_offset.past_edge;
      tests_next.at_reader      = stage1_offset.one;
    end else begin
      tests_next.late           = stage1_offset.negative || stage1_early;
      tests_next.beyond         = !stage1_offset.negative && stage1_offset.outside;
      tests_next.at_window_edge = stage1_offset.at_edge;
      tests_next.at_reader      = stage1_offset.zero;
    end
    tests_next.unreleased     = stage1_held;
    // The forward compares are taken against both heads while this
    // header is selected, and the headers ahead move on by one stage.
    tests_next.forward_oldest = written && write_equal[stage1.port];
    tests_next.forward_older  = accepted && older_equal[stage1.port];
    tests_next.forward_newer  = stage2_valid && newer_equal[stage1.port];
    tests_next.stale          = stage1_void || jumped;
  end

  // CLASSIFICATION
  plan_t plan_next;
  logic  classify;
  logic  same_data, same_eofm, other_stream;
  logic  late_moved, hold_moved, hold_still;
  logic [1:0] pop_sure;

  always_comb begin
    classify     = stage1_valid && !tests_next.stale;
    same_data    = classify && synced && tests_next.same_stream && !stage1.eofm;
    same_eofm    = classify && synced && tests_next.same_stream && stage1.eofm;
    other_stream = classify && synced && !tests_next.same_stream;
    late_moved   = tests_next.late || tests_next.at_reader;
    hold_moved   = tests_next.beyond && !tests_next.at_window_edge || tests_next.unreleased;
    hold_still   = tests_next.beyond || tests_next.unreleased;

    plan_next.sync_eofm   = classify && !synced && stage1.eofm;
    plan_next.sync_first  = classify && !synced && !stage1.eofm && stage1.first;
    plan_next.sync_any    = classify && !synced && (stage1.eofm || stage1.first);
    plan_next.drop_other  = classify && !synced && !stage1.eofm && !stage1.first;
    plan_next.stall_other = other_stream && pending && tests_next.pending_stall;
    // An older stream is taken up only once the current one has been
    // absent for 10 ms, because a link may still hold the stream before a
    // restart. A second newer stream waits behind the pending switch.
    plan_next.drop_old    = other_stream && (pending ? !tests_next.pending_stall : !tests_next.may_switch);
    plan_next.switch_live = other_stream && !pending && tests_next.may_switch;
    plan_next.current     = classify && synced && tests_next.same_stream;
    plan_next.eofm_take   = {same_eofm && !late_moved, same_eofm && !tests_next.late};
    plan_next.eofm_late   = {same_eofm && late_moved, same_eofm && tests_next.late};
    plan_next.data_late   = {same_data && late_moved, same_data && tests_next.late};
    plan_next.data_hold   = {same_data && !late_moved && hold_moved, same_data && !tests_next.late && hold_still};
    plan_next.data_go     = {same_data && !late_moved && !hold_moved, same_data && !tests_next.late && !hold_still};
    // The pop terms are split by port, so that each port's pop is two
    // gates from the tag RAM output.
    pop_sure              = {2{plan_next.sync_eofm || plan_next.drop_other || plan_next.drop_old || same_eofm}} |
                            plan_next.data_late;
    plan_next.pop_sure_0  = stage1.port ? 2'b00 : pop_sure;
    plan_next.pop_sure_1  = stage1.port ? pop_sure : 2'b00;
    plan_next.pop_go_0    = stage1.port ? 2'b00 : plan_next.data_go;
    plan_next.pop_go_1    = stage1.port ? plan_next.data_go : 2'b00;
    plan_next.pop_switch  = {stage1.port, !stage1.port} & {2{plan_next.switch_live}};
    plan_next.forward = tests_next.forward_oldest || tests_next.forward_older ||
                        tests_next.forward_newer && accept;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid        <= 1'b0;
      stage2_valid        <= 1'b0;
      stage1              <= '0;
      stage2              <= '0;
      plan                <= '0;
      stage2_next         <= '0;
      stage2_mark         <= '0;
      stage2_sync_ended   <= '0;
      last_port           <= 1'b1;
      stage1_offset       <= '0;
      stage1_lag          <= 1'b0;
      stage1_void         <= 1'b0;
      stage1_held         <= 1'b0;
      stage1_early        <= 1'b0;
      stage1_other        <= 1'b0;
      stage1_newer        <= 1'b0;
      stage1_pending      <= 1'b0;
      newer_equal         <= '0;
      older_equal         <= '0;
      write_equal         <= '0;
      written             <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        newer_equal[p] <= head_ring[p] == stage1.sequence_number;
        older_equal[p] <= head_ring[p] == stage2.sequence_number;
        write_equal[p] <= head_ring[p] == tag_write_data[31:0];
      end
      written <= tag_write && tag_write_data[32];
      stage1_valid <= select_valid;
      stage2_valid <= stage1_valid;
      if (select_valid) begin
        stage1    <= header_of(select_port);
        last_port <= select_port;
      end
      stage1_offset     <= select_port ? port1_offset : port0_offset;
      stage1_held       <= head_held[select_port];
      stage1_early      <= head_early[select_port];
      stage1_lag        <= advanced;
      stage1_void       <= jumped || jumped_again;
      stage1_other      <= head_other_step[select_port];
      stage1_newer      <= head_newer_step[select_port];
      stage1_pending    <= pending_head[select_port];
      stage2              <= stage1;
      plan                <= plan_next;
      stage2_next         <= stage1.sequence_number + 1'b1;
      stage2_mark         <= stage1.eofm ? stage1.sequence_number : stage1.sequence_number + 1'b1;
      stage2_sync_ended   <= stage1.eofm ? stage1.frame : stage1.frame - 1'b1;
    end
  end

  // STAGE 3, DECISION
  // The tag RAM misses writes on the two edges around its read, and a tag
  // write lands an edge after its decision, so the three previous decisions
  // are checked through the forward flags instead. A jump of R or S on the
  // last edge voids the tests, and the header is selected again.
  logic [31:0] q;
  logic        duplicate;
  logic        writer_idle;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] tag_spare;             // tag bits the duplicate test leaves out
  /* verilator lint_on UNUSEDSIGNAL */

  assign q         = stage2.sequence_number;
  assign tag_spare = {tag_read_data[35:33], tag_read_data[31:13], tag_read_data[9:0]};
  // Only three lap bits of the tag are compared, to keep the tag RAM output
  // two gates from its own write enable. A valid tag in the slot of an
  // in-window q is either q itself or R - 1 with its clear still pending
  // (R + 1,023 = q), and those differ in bit 10. The testbench checks the
  // full compare on every duplicate.
  //
  // The tag output reaches the accept, the pops and the stall through two
  // LUTs. The two halves of the compare and the terms that need no tag are
  // kept as nets, because the LUT mapper otherwise merges them into deeper
  // cones.
  (* keep *) logic tag_match_low;     // lap bits 11 and 10 equal
  (* keep *) logic tag_match_high;    // valid, lap bit 12 equal
  logic            tag_match;

  assign tag_match_low  = tag_read_data[11:10] == q[11:10];
  assign tag_match_high = tag_read_data[32] && tag_read_data[12] == q[12];
  assign tag_match      = tag_match_low && tag_match_high;
  assign duplicate      = tag_match || plan.forward;

  // The class bits are registered, so the decision only picks the variant
  // for an advance of R and adds the tag, the writer and the port's reset.
  logic moved;
  logic live_port;
  logic sync_eofm, sync_first, set_pending, drop_old_stream;

  assign moved           = advanced;

  // Variants picked by the advance
  logic       go, hold, late_data, late_eofm, taken_eofm;
  logic [1:0] pop_sure_now, pop_go_now, pop_switch_now;

  assign go             = moved ? plan.data_go[1] : plan.data_go[0];
  assign hold           = moved ? plan.data_hold[1] : plan.data_hold[0];
  assign late_data      = moved ? plan.data_late[1] : plan.data_late[0];
  assign late_eofm      = moved ? plan.eofm_late[1] : plan.eofm_late[0];
  assign taken_eofm     = moved ? plan.eofm_take[1] : plan.eofm_take[0];
  assign pop_sure_now   = moved ? {plan.pop_sure_1[1], plan.pop_sure_0[1]} : {plan.pop_sure_1[0], plan.pop_sure_0[0]};
  assign pop_go_now     = moved ? {plan.pop_go_1[1], plan.pop_go_0[1]} : {plan.pop_go_1[0], plan.pop_go_0[0]};
  assign pop_switch_now = plan.pop_switch;
  assign live_port       = live[stage2.port];
  assign sync_eofm       = !jumped && plan.sync_eofm;
  assign sync_first      = !jumped && plan.sync_first;
  assign set_pending     = !jumped && plan.switch_live && live_port;
  assign drop_old_stream = !jumped && (plan.drop_old || plan.switch_live && !live_port);

  (* keep *) logic accept_tests;
  (* keep *) logic [1:0] pop_untagged;   // pop whatever the tag holds
  (* keep *) logic [1:0] pop_on_tag;     // pop if the tag matches
  (* keep *) logic stall_untagged;       // stall whatever the tag holds
  (* keep *) logic stall_unless_tag;     // stall unless the tag matches
  logic stall_seen;
  logic take_eofm;

  assign accept_tests = !jumped && go && writer_idle;
  assign accept       = accept_tests && !duplicate;
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pop_untagged[p] = !jumped && (pop_sure_now[p] || pop_switch_now[p] && !live[p] ||
                                    pop_go_now[p] && (plan.forward || writer_idle));
      pop_on_tag[p]   = !jumped && pop_go_now[p];
      pop[p]          = pop_untagged[p] || pop_on_tag[p] && tag_match;
    end
    stall_untagged   = !jumped && hold;
    stall_unless_tag = !jumped && go && !plan.forward && !writer_idle;
    stall_seen       = stall_untagged || stall_unless_tag && !tag_match;
  end
  assign take_eofm    = !jumped && taken_eofm;

  // OUTCOME
  // The decision as one code, for the top-level bench that samples it.
  // Nothing in the design reads it.
  typedef enum logic [3:0] {
    NONE, SYNC_EOFM, SYNC_FIRST, DROP_OTHER, DROP_OLD_STREAM, STALL, SET_PENDING,
    DROP_LATE, TAKE_EOFM, STALL_SEEN, DROP_DUPLICATE, ACCEPT
  } outcome_t;

  /* verilator lint_off UNUSEDSIGNAL */
  outcome_t outcome;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    outcome = NONE;
    if (!jumped) begin
      if (plan.sync_eofm)
        outcome = SYNC_EOFM;
      else if (plan.sync_first)
        outcome = SYNC_FIRST;
      else if (plan.drop_other)
        outcome = DROP_OTHER;
      else if (plan.stall_other)
        outcome = STALL;
      else if (drop_old_stream)
        outcome = DROP_OLD_STREAM;
      else if (set_pending)
        outcome = SET_PENDING;
      else if (late_eofm || late_data)
        outcome = DROP_LATE;
      else if (take_eofm)
        outcome = TAKE_EOFM;
      else if (stall_seen)
        outcome = STALL_SEEN;
      else if (go && duplicate)
        outcome = DROP_DUPLICATE;
      else if (accept)
        outcome = ACCEPT;
    end
  end

  // The pop reaches the port reader one cycle after the decision, and the
  // port is not selected again until then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 2'b00;
      command_keep  <= 1'b0;
    end else begin
      command_valid <= pop;
      command_keep  <= accept;
    end
  end

  // RING WRITER
  logic        writer_busy;
  logic        writer_port;
  /* verilator lint_off UNUSEDSIGNAL */
  header_t     writing;               // the port is not used
  /* verilator lint_on UNUSEDSIGNAL */
  logic        write_done;
  logic        start_ready;
  logic        writer_payload_ready;
  logic        writer_start;          // accepted on the last edge
  logic [8:0]  writer_words;

  // The writer starts a cycle after the accept, from the header copy, to
  // keep the tag RAM output off its registers. writer_busy is set by the
  // accept itself.
  merge_ring_writer writer (
    .clk, .rst_n,
    .start_valid(writer_start), .start_ready,
    .start_slot(writing.sequence_number[9:0]), .start_words(writer_words),
    .payload_valid(payload_valid[writer_port]),
    .payload_ready(writer_payload_ready),
    .payload_data(payload_data[writer_port]),
    .done(write_done),
    .req_valid, .req_ready, .req_write, .req_addr, .req_wdata, .req_byte_en, .rsp_valid
  );

  always_comb begin
    payload_ready              = 2'b00;
    payload_ready[writer_port] = writer_payload_ready;
  end

  // writer_busy covers the cycle of the done pulse, before the field write
  // lands, so the reader never sees the slot as neither written nor busy.
  assign writer_idle = start_ready && !writer_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_busy  <= 1'b0;
      writer_port  <= 1'b0;
      writing      <= '0;
      writer_words <= '0;
      writer_start <= 1'b0;
    end else begin
      // The header is copied on every idle cycle, so that only the busy flag
      // waits for the decision.
      if (!writer_busy) begin
        writing      <= stage2;
        writer_words <= 9'((12'(stage2.length) + 12'd3) >> 2);
      end
      writer_start <= accept;
      if (accept) begin
        writer_busy <= 1'b1;
        writer_port <= stage2.port;
      end else if (write_done)
        writer_busy <= 1'b0;
    end
  end

  // READER STATE
  typedef enum logic [3:0] {READ, WAIT_ONE, WAIT_TWO, WAIT_THREE, EVALUATE, ACT, EMIT_BEFORE, EMIT_DATA,
                            EMIT_AFTER} reader_state_t;

  reader_state_t reader_state;
  logic          read_stale;          // a write or a jump of R since the read was issued
  logic          clear_tag_pending, clear_field_pending;
  logic [9:0]    clear_slot;
  logic          loss_expired;
  logic          switch_expired;
  logic [1:0]    switched;
  logic          eofm_touched;

  // Field word layout
  logic          field_valid;
  logic [21:0]   field_sequence_high;
  logic          field_first, field_last;
  logic [5:0]    field_tile;
  logic [15:0]   field_frame;
  logic [31:0]   field_offset;
  logic [15:0]   field_marker;
  logic [10:0]   field_length;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]    field_spare;
  /* verilator lint_on UNUSEDSIGNAL */

  assign {field_spare, field_length, field_marker, field_offset, field_frame, field_tile,
          field_last, field_first, field_sequence_high, field_valid} = field_read_data;


  // EVALUATION
  // The rules are tested on the state of WAIT_ONE in two registered steps,
  // sampled in WAIT_THREE, combined in EVALUATE and acted on in ACT. The
  // slot fields arrive only in WAIT_TWO and are tested from there. Stage 0
  // selects nothing from WAIT_ONE to EVALUATE, so every header that can
  // carry R until ACT is in stage 1, stage 2 or the ring writer at the
  // test. Horizons only grow meanwhile, which keeps a stale test on the
  // safe side.
  logic       frame_end_seen, holds_seen, boundary_seen, behind_known_seen;
  logic [1:0] past_link_seen, past_head_seen;
  logic       new_found_seen, new_port_seen;
  logic       field_ready_test, frame_end_test, holds_test, boundary_test, behind_known_test;
  logic [1:0] past_link_test, past_head_test;
  logic [1:0] past_test;
  assign past_test = past_link_test | past_head_test;
  logic       skip_test;

  // FIRST STEP
  // Each 32-bit serial test is split into its equality and the sign of the
  // difference. A head's difference to R is registered already and is
  // tested in the second step.
  logic [1:0] link_at_reader, reader_before_link;   // registered with the horizon drag
  logic [1:0] link_valid_step, head_valid_step;
  logic [2:0] carry_header, carry_sequence;
  logic       known_at_reader, known_behind, boundary_step;
  logic       eofm_step, eofm_at_reader, eofm_after_end;
  logic       heads_equal, head_order;
  logic       field_valid_step, field_high_equal, skip_equal, skip_sign;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] known_lead;            // only the sign and lap bits are used
  logic [31:0] head_lead;
  logic [15:0] eofm_lead;
  logic [15:0] front_lead;
  logic [15:0] skip_lead;
  /* verilator lint_on UNUSEDSIGNAL */

  assign known_lead = known - reader;
  assign head_lead  = head_sequence[0] - head_sequence[1];
  assign eofm_lead  = eofm_frame - ended;
  assign front_lead = eofm_frame - front_ended;
  assign skip_lead  = field_frame - ended_plus;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid_step  <= '0;
      head_valid_step  <= '0;
      head_other_step  <= '0;
      head_newer_step  <= '0;
      carry_header     <= '0;
      carry_sequence   <= '0;
      known_at_reader  <= 1'b0;
      known_behind     <= 1'b0;
      boundary_step    <= 1'b0;
      eofm_step        <= 1'b0;
      eofm_at_reader   <= 1'b0;
      eofm_after_end   <= 1'b0;
      pending_head     <= '0;
      heads_equal      <= 1'b0;
      head_order       <= 1'b0;
      field_valid_step <= 1'b0;
      field_high_equal <= 1'b0;
      skip_equal       <= 1'b0;
      skip_sign        <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        link_valid_step[p] <= link_next_valid[p];
        head_valid_step[p] <= head_valid[p];
        head_other_step[p] <= head_stream[p] != current_stream;
        head_newer_step[p] <= stream_newer(head_stream[p], current_stream);
        pending_head[p]    <= head_stream[p] == pending_stream;
      end
      carry_header[0]   <= stage1_valid && !stage1.eofm && stage1.stream == current_stream;
      carry_header[1]   <= stage2_valid && !stage2.eofm && stage2.stream == current_stream;
      // The writer may still hold a slot of a stream the front end has left
      carry_header[2]   <= writer_busy && !writing.eofm;
      carry_sequence[0] <= stage1.sequence_number == reader;
      carry_sequence[1] <= stage2.sequence_number == reader;
      carry_sequence[2] <= writing.sequence_number == reader;
      known_at_reader   <= known == reader;
      known_behind      <= known_lead[31];
      boundary_step     <= boundary_head_valid && boundary_head_start == reader;
      eofm_step         <= eofm_valid;
      eofm_at_reader    <= eofm_next == reader;
      eofm_after_end    <= eofm_frame != ended && !eofm_lead[15];
      heads_equal       <= head_sequence[0] == head_sequence[1];
      head_order        <= head_lead[31];
      field_valid_step  <= field_valid;
      field_high_equal  <= field_sequence_high == reader[31:10];
      skip_equal        <= field_frame == ended_plus;
      skip_sign         <= skip_lead[15];
    end
  end

  // SECOND STEP
  // link_next is never behind R and at most 2^31 - 1 ahead of it, so the
  // sign of R - link_next stands for the full serial test. The bound
  // checker compares every result here with the full one.
  logic [1:0] past_link, past_head;
  logic [1:0] pending_candidate;

  assign pending_candidate = pending_head & head_valid_step;

  logic [1:0] head_at_reader, head_distance_sign;

  assign head_at_reader     = {port1_offset.zero, port0_offset.zero};
  assign head_distance_sign = {port1_offset.negative, port0_offset.negative};

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      past_link[p] = link_valid_step[p] && !link_at_reader[p] && reader_before_link[p];
      past_head[p] = head_valid_step[p] && (head_other_step[p] ? head_newer_step[p] :
                                            !head_at_reader[p] && !head_distance_sign[p]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_end_seen    <= 1'b0;
      holds_seen        <= 1'b0;
      behind_known_seen <= 1'b0;
      boundary_seen     <= 1'b0;
      past_link_seen    <= '0;
      past_head_seen    <= '0;
      new_found_seen    <= 1'b0;
      new_port_seen     <= 1'b0;
    end else begin
      frame_end_seen    <= eofm_step && eofm_at_reader && eofm_after_end;
      holds_seen        <= (carry_header & carry_sequence) != '0;
      behind_known_seen <= !known_at_reader && !known_behind;
      boundary_seen     <= boundary_step;
      past_link_seen    <= past_link;
      past_head_seen    <= past_head;
      // Lowest pending-stream sequence at a FIFO head, with an EOFM
      // counting by its N
      new_found_seen    <= pending_candidate != 2'b00;
      new_port_seen     <= pending_candidate == 2'b11 ? !heads_equal && !head_order : pending_candidate[1];
    end
  end

  logic        rule_boundary, rule_frame_end, rule_ready, rule_declare;
  logic        armed;                 // ACT follows with the tests still current
  logic        declare_due;
  logic        skip_before;           // frames between E and the slot's frame were lost whole
  logic [15:0] hand_ended;

  // ACTION
  logic token_free;
  logic act_clear;                    // no EOFM record, no jump and no token held in ACT
  logic act_valid;
  logic end_of_stream, end_at_eofm, hand, declare, advance;

  // A token goes out only from an empty register, so token_ready never
  // reaches the reader's decision. A token costs a cycle more that way. The
  // register's state in ACT is taken into act_clear a cycle early, when
  // only token_ready can empty it.
  assign token_free  = !token_valid;

  assign act_valid     = act_clear;
  assign end_of_stream = act_valid && rule_boundary;
  assign end_at_eofm   = act_valid && rule_frame_end;
  assign hand          = act_valid && rule_ready;
  assign declare       = act_valid && rule_declare;
  assign advance       = hand || declare;

  assign field_read      = reader_state == READ;
  assign field_read_slot = reader[9:0];

  // A head of any stream newer than S counts as switched, so that a second
  // restart on one link cannot hold up the first, which it then follows. The
  // test is registered. A head's stream is loaded before the head is valid,
  // and S and the pending stream change only while no switch is pending, so
  // a value one edge old can only delay a commit.
  logic [1:0] head_newer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      head_newer <= '0;
    else
      for (int p = 0; p < 2; p++)
        head_newer[p] <= pending && head_stream[p] == pending_stream ||
                         stream_newer(head_stream[p], current_stream);
  end

  always_comb begin
    for (int p = 0; p < 2; p++)
      switched[p] = !live[p] || (head_valid[p] && head_newer[p]) || (!holds_data[p] && switch_expired);
  end

  logic [16:0] dead_ticks;            // ticks without a live port
  logic        dead_drop;
  logic        dead_due;              // the next tick ends the dead time

  // The count moves only on a tick, so its compare is registered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dead_due <= 1'b0;
    else
      dead_due <= live == 2'b00 && dead_ticks == 17'(DEAD_TICKS - 1);
  end

  assign dead_drop = tick && live == 2'b00 && dead_due;
  assign jump      = !jumped && (plan.sync_any || plan.switch_live && live_port) || commit_now || dead_drop;

  // STREAM SWITCH COMMIT
  // The pipeline is emptied first, so that K covers every accepted sequence
  // and no header of the old stream decides after the boundary is taken.
  // No header is selected meanwhile, so the pending-stream heads stay put.
  // R can still advance, which leaves b = R + 1,024 on the safe side.
  typedef enum logic [2:0] {COMMIT_IDLE, COMMIT_DRAIN, COMMIT_BOUNDS, COMMIT_DELTA, COMMIT_ACT} commit_state_t;

  commit_state_t commit_state;
  logic          commit_hold;         // no pending-stream head was found, retry after a tick
  logic          commit_found;
  logic          commit_port;
  logic [21:0]   known_laps;          // K - R, lap bits
  logic [31:0]   window_end;          // R + 1,024
  logic [31:0]   commit_start;        // b
  logic [31:0]   commit_base;         // lowest pending-stream sequence at a head
  logic [15:0]   commit_ended;        // E of the new stream
  logic [31:0]   commit_delta;
  logic          pipeline_empty;
  logic          commit_acting;       // commit_state is COMMIT_ACT
  logic          reader_acting;       // reader_state is ACT

  assign pipeline_empty = !stage1_valid && !stage2_valid && !stage4_valid;

  // The reader's actions never meet a commit, so that a token, its E and
  // the queue never change together. A dead-link drop on the same edge
  // overrides the commit's S, pending and delta, and the next sync
  // empties the queue. Both states are also kept as flags, because the
  // commit enables a wide set of registers.
  assign commit_now = commit_acting && committing && !reader_acting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_state  <= COMMIT_IDLE;
      commit_acting <= 1'b0;
      commit_freeze <= 1'b0;
      commit_hold   <= 1'b0;
      commit_found  <= 1'b0;
      commit_port   <= 1'b0;
      known_laps    <= '0;
      window_end    <= '0;
      commit_start  <= '0;
      commit_base   <= '0;
      commit_ended  <= '0;
      commit_delta  <= '0;
    end else begin
      if (tick)
        commit_hold <= 1'b0;

      unique case (commit_state)
        COMMIT_IDLE: begin
          if (committing && !boundary_full && !commit_hold && !dead_drop) begin
            commit_freeze <= 1'b1;
            commit_state  <= COMMIT_DRAIN;
          end
        end

        COMMIT_DRAIN: begin
          known_laps   <= known_lead[31:10];
          window_end   <= reader + 32'd1024;
          commit_found <= new_found_seen;
          commit_port  <= new_port_seen;
          if (pipeline_empty)
            commit_state <= COMMIT_BOUNDS;
        end

        COMMIT_BOUNDS: begin
          commit_start <= known_laps != '0 ? window_end : known;
          commit_base  <= head_sequence[commit_port];
          commit_ended <= head_eofm[commit_port] ? head_frame[commit_port] : head_frame[commit_port] - 1'b1;
          if (commit_found && committing) begin
            commit_state <= COMMIT_DELTA;
          end else begin
            commit_hold   <= 1'b1;
            commit_freeze <= 1'b0;
            commit_state  <= COMMIT_IDLE;
          end
        end

        COMMIT_DELTA: begin
          commit_delta  <= commit_start - commit_base;
          commit_acting <= 1'b1;
          commit_state  <= COMMIT_ACT;
        end

        COMMIT_ACT: begin
          if (commit_now || !committing) begin
            commit_acting <= 1'b0;
            commit_freeze <= 1'b0;
            commit_state  <= COMMIT_IDLE;
          end
        end

        default: begin
          commit_acting <= 1'b0;
          commit_freeze <= 1'b0;
          commit_state  <= COMMIT_IDLE;
        end
      endcase
    end
  end

  // BOUNDARY QUEUE
  // One entry per committed switch that the reader has not reached yet:
  // the first ring sequence of the new stream, its E and its delta.
  localparam int BOUNDARIES = 4;

  typedef struct packed {
    logic [31:0] start;
    logic [15:0] ended;
    logic [31:0] delta;
  } boundary_t;

  boundary_t   boundary_entry [BOUNDARIES];
  boundary_t   boundary_head;
  logic [1:0]  boundary_write, boundary_read;
  logic [2:0]  boundary_count;

  always_ff @(posedge clk)
    if (commit_now)
      boundary_entry[boundary_write] <= {commit_start, commit_ended, commit_delta};

  assign boundary_any  = boundary_count != '0;
  assign boundary_full = boundary_count == 3'(BOUNDARIES);

  // The head entry is registered to keep the LUT RAM read off the reader's
  // compare. It lags a pop or a push by one edge. A push into an empty
  // queue is a jump, which voids the reader's tests, and the reader takes
  // its tests no earlier than two edges after its own pop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_head       <= '0;
      boundary_head_valid <= 1'b0;
    end else begin
      boundary_head       <= boundary_entry[boundary_read];
      boundary_head_valid <= boundary_any;
    end
  end

  assign boundary_head_start = boundary_head.start;

  // A sync starts the ring numbering afresh, so a boundary left from before
  // it could never be reached.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_write <= '0;
      boundary_read  <= '0;
      boundary_count <= '0;
    end else if (sync_eofm || sync_first) begin
      boundary_write <= '0;
      boundary_read  <= '0;
      boundary_count <= '0;
    end else begin
      if (commit_now)
        boundary_write <= boundary_write + 1'b1;
      if (end_of_stream)
        boundary_read <= boundary_read + 1'b1;
      boundary_count <= boundary_count + 3'(commit_now) - 3'(end_of_stream);
    end
  end

  // TAG AND FIELD WRITES
  // The accept owns the tag port and the done pulse owns the field port. A
  // reader clear waits for a free cycle and is dropped when a new write
  // takes the same slot first. The tag address never waits for the
  // decision, only the write enable does, so a tag clear goes out only in
  // a cycle without a header in stage 3.
  //
  // The tag write is registered to keep the tag compare off the RAM's
  // write enable. It lands an edge after the decision, and stage 1
  // forwards it from the register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write      <= 1'b0;
      tag_write_slot <= '0;
      tag_write_data <= '0;
    end else begin
      tag_write      <= accept || !stage2_valid && clear_tag_pending;
      tag_write_slot <= stage2_valid ? q[9:0] : clear_slot;
      tag_write_data <= stage2_valid ? {3'd0, 1'b1, q} : '0;
    end
  end

  always_comb begin
    field_write      = 1'b0;
    field_write_slot = clear_slot;
    field_write_data = '0;
    if (write_done) begin
      field_write      = 1'b1;
      field_write_slot = writing.sequence_number[9:0];
      field_write_data = {2'b00, writing.length, writing.marker, writing.offset, writing.frame,
                          writing.tile, writing.last, writing.first,
                          writing.sequence_number[31:10], 1'b1};
    end else if (clear_field_pending) begin
      field_write = 1'b1;
    end
  end

  // MAIN STATE UPDATE
  logic        stage4_eofm;           // TAKE_EOFM
  logic        stage4_after_end;      // frame after E, E an edge old
  logic        stage4_above;          // N not below the recorded EOFM, nor below the one in stage 4
  logic        stage4_timed;          // TAKE_EOFM, or ACCEPT or DROP_DUPLICATE of a last datagram
  logic        stage4_first_time;     // frame after the last timed one
  logic        eofm_record;
  logic        release_seen, release_in_range;
  logic [31:0] release_value;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] reader_lead;           // R - F, only the lap bits are used
  /* verilator lint_on UNUSEDSIGNAL */
  logic [21:0] reader_laps;
  logic        reader_held;           // slot(R) still held by the decoders
  logic        stage4_accept;
  logic        open_valid;            // a datagram of S has been accepted
  logic [15:0] open_frame;            // frame of the last one
  logic        open_untimed;          // that frame is after the last timed one, an edge old
  logic        cut_report;            // time report due for a frame cut by a restart
  logic [15:0] cut_frame;
  logic [4:0]  loss_ticks;
  logic        timer_hold;
  logic [6:0]  switch_ticks;
  logic [5:0]  drain_count [2];
  logic [31:0] reader_next;           // R + 1, a cycle after R moves
  logic        timed_valid;
  logic [15:0] timed_frame;
  logic [23:0] timed_arrival;
  logic [15:0] before_frame;
  logic        after_end;
  logic [15:0] after_frame;
  logic [31:0] horizon;               // new K candidate of the stage 4 header
  logic [31:0] link_horizon;          // new link_next candidate of the stage 4 header
  logic        stage4_stalled;

  assign reader_lead = reader - released;

  // Of the outcomes recorded in stage 4 only TAKE_EOFM carries an EOFM, so
  // the horizon follows from the header alone and only the stall waits for
  // the decision.
  assign link_horizon = stage4_stalled ? stage4.sequence_number : horizon;
  assign eofm_record  = stage4_valid && !jumped && stage4_eofm && stage4_after_end && stage4_above;

  // FRAME-TIME TESTS
  // A header is tested for its frame time in stage 1 already, against the
  // header then in stage 2, which moves to stage 4 as it moves to stage 3,
  // and against the last timed frame as the header then in stage 4 leaves
  // it. Only the choice between the two waits for stage 4, one LUT from
  // registers.
  (* keep *) logic time_by_stage4;    // the frame in stage 4 is being timed
  (* keep *) logic time_first_anyway; // a switch, or no frame timed yet
  (* keep *) logic time_taken;        // the header in stage 4 is being timed
  logic after_stage4;                 // frame newer than the one in stage 4
  logic after_timed;                  // frame newer than the last timed one
  logic earlier_stage4;               // same frame as stage 4, arrived before it
  logic earlier_timed;                // same frame as the last timed one, arrived before it
  logic stage4_earlier;               // a copy of the last timed frame that arrived before its time
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] lead_stage2;           // arrival of stage 1 less that of stage 2, only the sign is used
  logic [23:0] lead_stage4;
  logic [23:0] lead_timed;
  /* verilator lint_on UNUSEDSIGNAL */

  assign time_by_stage4    = stage4_valid && stage4_timed && stage4_first_time;
  assign time_first_anyway = commit_now || !time_by_stage4 && !timed_valid;
  assign time_taken        = stage4_valid && stage4_timed && (stage4_first_time || stage4_earlier);
  assign lead_stage2       = stage1.arrival - stage2.arrival;
  assign lead_stage4       = stage1.arrival - stage4.arrival;
  assign lead_timed        = stage1.arrival - timed_arrival;

  // The next state of the recorded EOFM is written out flat and kept as
  // nets, so that its frame compare is one LUT from the register. The
  // record belongs to S, so it is compared with the E of the newest
  // boundary while the reader is still in an older stream.
  (* keep *) logic eofm_arrives;      // a record into an empty register
  (* keep *) logic eofm_stays;        // a record of a frame other than E

  assign eofm_arrives = !dead_drop && !commit_now && !eofm_valid && eofm_record;
  assign eofm_stays   = !dead_drop && !commit_now && eofm_valid && eofm_frame != front_ended;

  // HORIZON DRAG
  // A horizon is dragged on an advance if it equals R in ACT. The compares
  // are registered every cycle. Stage 0 selects nothing from WAIT_ONE to
  // EVALUATE, so no stage 4 update lands on the edge into ACT and the
  // registered compare is current there. R does not move between
  // EVALUATE and an advance.
  logic [1:0] drag;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] link_lead [2];         // only the signs are used
  /* verilator lint_on UNUSEDSIGNAL */

  assign link_lead[0] = reader - link_next[0];
  assign link_lead[1] = reader - link_next[1];
  assign drag         = link_at_reader;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_at_reader     <= '0;
      reader_before_link <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        link_at_reader[p]     <= link_next[p] == reader;
        reader_before_link[p] <= link_lead[p][31];
      end
    end
  end

  // HORIZON UPDATES
  // The serial maximum only decides whether the new value is taken, so the
  // carry chain of each compare ends at a clock enable. A commit, the
  // stage 4 update and a sync take K in that order of priority, and a drag
  // takes link_next before the update.
  //
  // link_next is compared in stage 3 already, with both candidates, and the
  // stall picks one in stage 4. A port has one header in the pipeline, and
  // no decision meets an advance, so the port's link_next does not change
  // on the edge between.
  logic        known_update, known_load;
  logic [31:0] known_value;
  logic [1:0]  link_update, link_take, link_drag;
  logic [1:0]  link_below_sequence;   // q not behind link_next, seen in stage 3
  logic [1:0]  link_below_next;       // q + 1 not behind link_next, seen in stage 3
  logic        link_at_sequence;      // the stage 4 header's link candidate is q
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] known_next_gap;        // only the signs are used
  logic [31:0] horizon_gap;
  logic [31:0] link_gap [2];
  logic [31:0] link_next_gap [2];
  /* verilator lint_on UNUSEDSIGNAL */

  // K is compared in stage 3 as well, with the K of now and with the
  // horizon that stage 4 may take on the same edge, since a sync or a
  // commit on that edge voids the stage 3 header. A commit sets K to b,
  // which differs from K only where the old stream ran more than the
  // window ahead of R, and those sequences never get a token.
  logic known_taken;                  // stage 4 takes its horizon on this edge
  logic known_take;                   // the stage 4 horizon is not behind K

  assign known_next_gap = stage2_mark - known;
  assign horizon_gap    = stage2_mark - horizon;
  assign known_update   = stage4_valid && !jumped;
  assign known_taken    = known_update && known_take;
  assign known_load     = commit_now || known_taken || (sync_eofm || sync_first) && !known_update;
  assign known_value    = commit_now ? commit_start : known_update ? horizon : q;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      link_gap[p]      = q - link_next[p];
      link_next_gap[p] = stage2_next - link_next[p];
      link_update[p]   = stage4_valid && !jumped && live[p] && stage4.port == 1'(p);
      link_take[p]     = !link_next_valid[p] ||
                         (link_at_sequence ? link_below_sequence[p] : link_below_next[p]);
      link_drag[p]     = advance && link_next_valid[p] && drag[p];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++)
        link_next[p] <= '0;
      link_below_sequence <= '0;
      link_below_next     <= '0;
      link_at_sequence    <= 1'b0;
      known_take          <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        link_below_sequence[p] <= !link_gap[p][31];
        link_below_next[p]     <= !link_next_gap[p][31];
        if (link_drag[p] || link_update[p] && link_take[p])
          link_next[p] <= link_drag[p] ? reader_next : link_horizon;
      end
      link_at_sequence <= stall_seen || stage2.eofm;
      known_take       <= known_taken ? !horizon_gap[31] : !known_next_gap[31];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced              <= 1'b0;
      current_stream      <= '0;
      reader              <= '0;
      released            <= '0;
      known               <= '0;
      for (int p = 0; p < 2; p++)
        drain_count[p] <= '0;
      link_next_valid     <= '0;
      ended               <= '0;
      ended_plus          <= 16'd1;
      reader_next         <= 32'd1;
      eofm_valid          <= 1'b0;
      eofm_frame          <= '0;
      eofm_next           <= '0;
      eofm_touched        <= 1'b0;
      pending             <= 1'b0;
      pending_stream      <= '0;
      committing          <= 1'b0;
      delta               <= '0;
      stream_start        <= '0;
      front_ended         <= '0;
      reader_delta        <= '0;
      reader_laps         <= '0;
      reader_held         <= 1'b0;
      stage4_accept       <= 1'b0;
      open_valid          <= 1'b0;
      open_frame          <= '0;
      open_untimed        <= 1'b0;
      cut_report          <= 1'b0;
      cut_frame           <= '0;
      accepted            <= 1'b0;
      jumped              <= 1'b0;
      jumped_again        <= 1'b0;
      advanced            <= 1'b0;
      stage4_valid        <= 1'b0;
      stage4              <= '0;
      stage4_eofm         <= 1'b0;
      stage4_after_end    <= 1'b0;
      stage4_above        <= 1'b0;
      stage4_timed        <= 1'b0;
      stage4_first_time   <= 1'b0;
      stage4_earlier      <= 1'b0;
      after_stage4        <= 1'b0;
      after_timed         <= 1'b0;
      earlier_stage4      <= 1'b0;
      earlier_timed       <= 1'b0;
      horizon             <= '0;
      stage4_stalled      <= 1'b0;
      reader_state        <= READ;
      reader_acting       <= 1'b0;
      freeze              <= 1'b0;
      read_stale          <= 1'b0;
      field_ready_test    <= 1'b0;
      frame_end_test      <= 1'b0;
      holds_test          <= 1'b0;
      behind_known_test   <= 1'b0;
      boundary_test       <= 1'b0;
      past_link_test      <= '0;
      past_head_test      <= '0;
      skip_test           <= 1'b0;
      skip_before         <= 1'b0;
      hand_ended          <= '0;
      clear_tag_pending   <= 1'b0;
      clear_field_pending <= 1'b0;
      clear_slot          <= '0;
      before_frame        <= '0;
      after_end           <= 1'b0;
      after_frame         <= '0;
      token_valid         <= 1'b0;
      token_kind          <= '0;
      token_sequence      <= '0;
      token_slot          <= '0;
      token_length        <= '0;
      token_first         <= 1'b0;
      token_last          <= 1'b0;
      token_frame         <= '0;
      token_tile          <= '0;
      token_offset        <= '0;
      token_marker        <= '0;
      release_seen        <= 1'b0;
      release_in_range    <= 1'b0;
      release_value       <= '0;
      dead_ticks          <= '0;
      loss_ticks          <= '0;
      timer_hold          <= 1'b1;
      loss_expired        <= 1'b0;
      switch_ticks        <= '0;
      switch_expired      <= 1'b0;
      absent_ticks        <= '0;
      absent_expired      <= 1'b0;
      current_seen        <= 1'b0;
      port_reset_ack      <= '0;
      timed_valid         <= 1'b0;
      timed_frame         <= '0;
      timed_arrival       <= '0;
      frame_time_valid    <= 1'b0;
      frame_time_frame    <= '0;
      frame_time_tick     <= '0;
      event_valid         <= 1'b0;
      event_code          <= '0;
      event_frame         <= '0;
    end else begin
      frame_time_valid <= 1'b0;
      event_valid      <= 1'b0;
      eofm_touched     <= 1'b0;
      ended_plus       <= ended + 1'b1;
      reader_next      <= reader + 1'b1;
      reader_acting    <= reader_state == EVALUATE;
      jumped           <= jump;
      jumped_again     <= jumped;
      advanced         <= advance;
      accepted         <= accept;

      // Pending clears are written in the first cycle the port is free
      if (!stage2_valid || (accept && q[9:0] == clear_slot))
        clear_tag_pending <= 1'b0;
      if (!write_done || writing.sequence_number[9:0] == clear_slot)
        clear_field_pending <= 1'b0;

      // Release from the decoders, tested one cycle and taken the next
      release_seen     <= release_valid;
      release_value    <= release_sequence;
      release_in_range <= not_after(release_sequence, reader) && not_after(released, release_sequence);
      if (release_seen && release_in_range)
        released <= release_value;

      // The lap test of R - F is taken from a registered difference. F only
      // grows and R stays put from WAIT_ONE to ACT, so a late value can only
      // hold a slot longer.
      reader_laps <= reader_lead[31:10];
      reader_held <= reader_laps != '0;

      // FRONT END, IMMEDIATE EFFECTS
      if (sync_eofm || sync_first) begin
        synced       <= 1'b1;
        released     <= q;
        delta        <= '0;
        stream_start <= q;
        reader_delta <= '0;
        open_valid   <= 1'b0;
      end

      if (set_pending) begin
        pending        <= 1'b1;
        pending_stream <= stage2.stream;
      end

      // STAGE 4, HORIZONS AND RECORDS
      stage4_valid   <= !jumped && (taken_eofm || hold || go);
      stage4_eofm    <= take_eofm;
      stage4_after_end <= frame_newer(stage2.frame, front_ended);
      stage4_accept    <= accept;
      stage4_above     <= (!eofm_valid || not_after(eofm_next, q)) &&
                          (!(stage4_valid && stage4_eofm) || not_after(stage4.sequence_number, q));
      stage4_timed   <= take_eofm || !jumped && go && (writer_idle || duplicate) && stage2.last;
      stage4_first_time <= time_first_anyway || time_by_stage4 && after_stage4 ||
                           !time_by_stage4 && after_timed;
      stage4_earlier    <= !commit_now && (time_taken ? earlier_stage4 : earlier_timed);
      after_stage4      <= frame_newer(stage1.frame, stage2.frame);
      earlier_stage4    <= stage1.frame == stage2.frame && lead_stage2[23];
      after_timed       <= time_taken ? frame_newer(stage1.frame, stage4.frame) :
                                        frame_newer(stage1.frame, timed_frame);
      earlier_timed     <= !commit_now && (time_taken ? stage1.frame == stage4.frame && lead_stage4[23] :
                                                        timed_valid && stage1.frame == timed_frame && lead_timed[23]);
      stage4         <= stage2;
      stage4_stalled <= stall_seen;
      horizon        <= stage2_mark;

      if (known_load)
        known <= known_value;

      if (stage4_valid && !jumped) begin
        for (int p = 0; p < 2; p++)
          if (live[p] && stage4.port == 1'(p))
            link_next_valid[p] <= 1'b1;
        // The record tests are taken a cycle early. E only moves forward
        // meanwhile, and frames rise with N in a stream, so a record the
        // early test allows and the current one would not is of a frame
        // already ended. The drop below removes it on the next edge, and it
        // can never displace a record of a later frame.
        if (eofm_record) begin
          eofm_frame   <= stage4.frame;
          eofm_next    <= stage4.sequence_number;
          eofm_touched <= 1'b1;
        end
      end

      // Frame times, from the arrival of the first last datagram or EOFM of
      // a frame. A switch clears the last timed frame, and a later copy that
      // arrived earlier reports the frame again.
      if (stage4_valid && stage4_timed) begin
        if (stage4_first_time || stage4_earlier) begin
          timed_valid      <= 1'b1;
          timed_frame      <= stage4.frame;
          timed_arrival    <= stage4.arrival;
          frame_time_valid <= 1'b1;
          frame_time_frame <= stage4.frame;
          frame_time_tick  <= stage4.arrival;
        end
      end else if (cut_report) begin
        cut_report       <= 1'b0;
        frame_time_valid <= 1'b1;
        frame_time_frame <= cut_frame;
        frame_time_tick  <= tick_count;
      end

      // The pipeline is empty from the drain to the commit, so the open
      // frame test is current there.
      if (stage4_valid && stage4_accept) begin
        open_valid <= 1'b1;
        open_frame <= stage4.frame;
      end
      open_untimed <= open_valid && (!timed_valid || frame_newer(open_frame, timed_frame));

      // Horizons of ports in reset are dropped
      for (int p = 0; p < 2; p++)
        if (!live[p])
          link_next_valid[p] <= 1'b0;

      // STREAM SWITCH
      if (pending && !committing && switched == 2'b11)
        committing <= 1'b1;

      if (commit_now) begin
        current_stream  <= pending_stream;
        pending         <= 1'b0;
        committing      <= 1'b0;
        delta           <= commit_delta;
        stream_start    <= commit_start;
        front_ended     <= commit_ended;
        link_next_valid <= '0;
        timed_valid     <= 1'b0;
        open_valid      <= 1'b0;
        event_valid     <= 1'b1;
        event_code      <= EVENT_RESTART;
        event_frame     <= front_ended;
        // A frame cut by the restart has neither a last datagram nor an
        // EOFM, so it is timed from the commit.
        if (open_untimed) begin
          cut_report <= 1'b1;
          cut_frame  <= open_frame;
        end
      end

      // READER
      if (token_valid && token_ready)
        token_valid <= 1'b0;

      unique case (reader_state)
        READ: begin
          read_stale <= write_done || jump;
          if (!clear_tag_pending && !clear_field_pending) begin
            reader_state <= WAIT_ONE;
            freeze       <= 1'b1;
          end
        end

        WAIT_ONE: begin
          read_stale   <= read_stale || write_done || jump || eofm_touched;
          reader_state <= WAIT_TWO;
        end

        WAIT_TWO: begin
          read_stale   <= read_stale || write_done || jump || eofm_touched;
          reader_state <= WAIT_THREE;
        end

        WAIT_THREE: begin
          read_stale        <= read_stale || write_done || jump || eofm_touched;
          field_ready_test  <= field_valid_step && field_high_equal;
          frame_end_test    <= frame_end_seen;
          holds_test        <= holds_seen;
          behind_known_test <= behind_known_seen;
          boundary_test     <= boundary_seen;
          past_link_test    <= past_link_seen;
          past_head_test    <= past_head_seen;
          skip_test         <= !skip_equal && !skip_sign;
          reader_state      <= EVALUATE;
        end

        EVALUATE: begin
          read_stale     <= read_stale || write_done || jump || eofm_touched;
          freeze         <= 1'b0;
          skip_before    <= skip_test;
          hand_ended     <= field_last ? field_frame : skip_test ? field_frame - 1'b1 : ended;
          before_frame   <= field_frame - 1'b1;
          after_end      <= field_last;
          after_frame    <= field_frame;
          reader_state   <= ACT;
        end

        ACT: begin
          reader_state <= READ;

          if (end_at_eofm) begin
            token_valid <= 1'b1;
            token_kind  <= KIND_FRAME_END;
            token_frame <= eofm_frame;
          end

          if (hand) begin
            clear_tag_pending   <= 1'b1;
            clear_field_pending <= 1'b1;
            clear_slot          <= reader[9:0];
            if (skip_before)
              reader_state <= EMIT_BEFORE;
            else
              reader_state <= EMIT_DATA;
          end

          if (declare) begin
            token_valid    <= 1'b1;
            token_kind     <= KIND_LOST;
            token_sequence <= reader;
            token_slot     <= reader[9:0];
            event_valid    <= 1'b1;
            event_code     <= EVENT_LOST;
            event_frame    <= ended_plus;
          end

          if (end_of_stream) begin
            token_valid    <= 1'b1;
            token_kind     <= KIND_STREAM_END;
            token_sequence <= reader;
            token_slot     <= reader[9:0];
            reader_delta   <= boundary_head.delta;
          end
        end

        EMIT_BEFORE: begin
          if (token_free) begin
            token_valid  <= 1'b1;
            token_kind   <= KIND_FRAME_END;
            token_frame  <= before_frame;
            reader_state <= EMIT_DATA;
          end
        end

        EMIT_DATA: begin
          if (token_free) begin
            token_valid    <= 1'b1;
            token_kind     <= KIND_DATA;
            token_sequence <= {field_sequence_high, clear_slot};
            token_slot     <= clear_slot;
            token_length   <= field_length;
            token_first    <= field_first;
            token_last     <= field_last;
            token_frame    <= field_frame;
            token_tile     <= field_tile;
            token_offset   <= field_offset;
            token_marker   <= field_marker;
            if (after_end)
              reader_state <= EMIT_AFTER;
            else
              reader_state <= READ;
          end
        end

        EMIT_AFTER: begin
          if (token_free) begin
            token_valid  <= 1'b1;
            token_kind   <= KIND_FRAME_END;
            token_frame  <= after_frame;
            reader_state <= READ;
          end
        end

        default: begin
          reader_state <= READ;
          freeze       <= 1'b0;
        end
      endcase

      // R, E AND S
      // The actions of the reader exclude each other and never meet a sync,
      // so each value is picked by the registered rules alone and only the
      // clock enable waits for the action.
      if (sync_eofm || sync_first || act_valid && (rule_ready || rule_declare))
        reader <= rule_ready || rule_declare ? reader_next : q;
      if (sync_eofm || sync_first || act_valid && (rule_frame_end || rule_ready || rule_boundary))
        ended <= rule_frame_end ? eofm_frame : rule_ready ? hand_ended :
                 rule_boundary ? boundary_head.ended : stage2_sync_ended;
      if (sync_eofm || sync_first)
        current_stream <= stage2.stream;

      // With no boundary queued the front end and the reader are in one
      // stream and share E. A commit never meets an action of the reader.
      if (sync_eofm || sync_first)
        front_ended <= stage2_sync_ended;
      else if (act_valid && (rule_frame_end || rule_ready) && !boundary_any)
        front_ended <= rule_frame_end ? eofm_frame : hand_ended;

      // The recorded EOFM is dropped once its frame has ended. A commit and
      // the dead-link drop clear it as well.
      eofm_valid <= eofm_arrives || eofm_stays && !front_lead[15];

      // Loss timer, counted only while K > R and slot(R) is released. The
      // hold is taken from registered compares and trails R by up to three
      // edges. The timer restarts one cycle after R moves, well before the
      // reader evaluates the next R, and a late hold can only let it count
      // a tick that the hold then clears. K and F only lift the hold late.
      timer_hold <= known_at_reader || known_behind || reader_held;
      if (advanced || timer_hold) begin
        loss_ticks   <= '0;
        loss_expired <= 1'b0;
      end else if (tick && !loss_expired) begin
        loss_ticks <= loss_ticks + 1'b1;
        if (loss_ticks == 5'(LOSS_TICKS - 1))
          loss_expired <= 1'b1;
      end

      // With no live port for 1 s, E could wrap onto the frames that follow,
      // so the stream is found again from scratch.
      if (live != 2'b00) begin
        dead_ticks <= '0;
      end else if (tick) begin
        dead_ticks <= dead_ticks + 1'b1;
        if (dead_drop) begin
          dead_ticks <= '0;
          synced     <= 1'b0;
          pending    <= 1'b0;
          delta      <= '0;
          committing <= 1'b0;
        end
      end

      // Switch timer, from the moment a switch became pending
      if (!pending) begin
        switch_ticks   <= '0;
        switch_expired <= 1'b0;
      end else if (tick && !switch_expired) begin
        switch_ticks <= switch_ticks + 1'b1;
        if (switch_ticks == 7'(SWITCH_TICKS - 1))
          switch_expired <= 1'b1;
      end

      // Absence timer, restarted by every decided header of the current stream
      current_seen <= !jumped && plan.current;
      if (!synced || jumped || current_seen) begin
        absent_ticks   <= '0;
        absent_expired <= 1'b0;
      end else if (tick && !absent_expired) begin
        absent_ticks <= absent_ticks + 1'b1;
        if (absent_ticks == 10'(ABSENT_TICKS - 1))
          absent_expired <= 1'b1;
      end

      // Port reset acknowledge, after the FIFO has stayed empty for a while
      for (int p = 0; p < 2; p++) begin
        if (!port_reset[p]) begin
          drain_count[p]    <= '0;
          port_reset_ack[p] <= 1'b0;
        end else if (holds_data[p] || (writer_busy && writer_port == 1'(p)) ||
                     (stage1_valid && stage1.port == 1'(p)) ||
                     (stage2_valid && stage2.port == 1'(p))) begin
          drain_count[p] <= '0;
        end else if (!port_reset_ack[p]) begin
          drain_count[p] <= drain_count[p] + 1'b1;
          if (drain_count[p] == 6'(DRAIN_CYCLES))
            port_reset_ack[p] <= 1'b1;
        end
      end
    end
  end

  // RULES
  // The rules are combined in EVALUATE with everything that voids ACT and
  // is registered by then, so each is set only in ACT. The action waits
  // only for the token register, a late EOFM change and a jump on the edge
  // into ACT, the only way R or the sync state can change there.
  assign armed       = reader_state == EVALUATE && synced &&
                       !(read_stale || write_done || eofm_touched);
  assign declare_due = behind_known_test && !holds_test &&
                       ((past_test[0] || !waited_for[0]) && (past_test[1] || !waited_for[1]) ||
                        loss_expired || boundary_any);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rule_boundary  <= 1'b0;
      rule_frame_end <= 1'b0;
      rule_ready     <= 1'b0;
      rule_declare   <= 1'b0;
      act_clear      <= 1'b0;
    end else begin
      // eofm_touched, jumped and token_free of ACT, taken a cycle early
      act_clear      <= !eofm_record && !jump && (!token_valid || token_ready);
      rule_boundary  <= armed && boundary_test;
      rule_frame_end <= armed && !boundary_test && frame_end_test;
      rule_ready     <= armed && !boundary_test && !frame_end_test && field_ready_test;
      rule_declare   <= armed && !boundary_test && !frame_end_test && !field_ready_test && declare_due;
    end
  end

  // COUNTERS
  // Increments are registered first, to keep the decision off the counters.
  logic [4:0]  increment;
  logic [30:0] count [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      increment <= '0;
    else
      increment <= {commit_now, declare,
                    !jumped && late_data || drop_old_stream,
                    !jumped && go && duplicate, accept};
  end

  for (genvar i = 0; i < 5; i++) begin : counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        count[i] <= '0;
      else if (increment[i] && count[i] != '1)
        count[i] <= count[i] + 1'b1;
    end
  end

  assign merge_accepted   = count[0];
  assign merge_duplicates = count[1];
  assign merge_late       = count[2];
  assign merge_lost       = count[3];
  assign merge_restarts   = count[4];
  assign stream           = current_stream;

  // R in the transport numbers of the stream the reader is in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_sequence <= '0;
    else
      read_sequence <= reader - reader_delta;
  end

  assign stream_locked    = synced;

  // The ring is only written here, so read data never comes back.
  logic unused_read;
  assign unused_read = ^rsp_rdata;

endmodule
