// Frame assembly in SRAM B, buffer swap in vertical blanking, the latency limit and the trailer.
module frame_seq #(
  parameter int LIMIT_TICKS = 4500,    // 45 ms in 10 us ticks
  parameter int GUARD_TICKS = 6        // two lines of 1,953 clocks, the registered age and the arrival crossing
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_rst_n,   // copy of rst_n for the frame reader, released on the same edge

  // Tiles from idwt53
  input  logic        tile_req_valid,
  input  logic [15:0] tile_req_frame,
  input  logic [5:0]  tile_req_tile,
  input  logic [2:0]  tile_req_tiles_wide,
  input  logic [2:0]  tile_req_tiles_high,
  input  logic        tile_req_damaged,
  input  logic [4:0]  tile_req_rolled_back,
  input  logic [4:0]  tile_req_lost,
  input  logic        tile_req_last,
  input  logic        tile_req_closed_by_loss,
  output logic        tile_grant,
  output logic        tile_grant_buffer,
  output logic        tile_grant_discard,
  input  logic        tile_written,

  // Frame times from path_merge and the shared tick count
  input  logic        time_valid,
  input  logic [15:0] time_frame,
  input  logic [23:0] time_stamp,
  input  logic [23:0] time_now,
  input  logic [30:0] lost_datagrams,     // MERGE_LOST

  // SRAM B port 0, video reads
  output logic        r_req_valid,
  input  logic        r_req_ready,
  output logic        r_req_write,
  output logic [20:0] r_req_addr,
  output logic [35:0] r_req_wdata,
  output logic [3:0]  r_req_byte_en,
  input  logic        r_rsp_valid,
  input  logic [35:0] r_rsp_rdata,

  // Line FIFO write side
  output logic        line_valid,
  input  logic        line_ready,
  output logic [12:0] line_data,

  // Raster state from video_out, synchronized into mem_clk
  input  logic        raster_ready,
  input  logic        frame_started,
  input  logic        frame_sent,
  input  logic        pix_in_reset,

  // Counters
  output logic [30:0] frames_out,
  output logic [30:0] frames_degraded,
  output logic [30:0] frames_skipped,
  output logic [30:0] tiles_damaged,
  output logic [30:0] latency_last,
  output logic [30:0] latency_max,

  // Interrupt sources and error events
  output logic        irq_frame_out,
  output logic        irq_degraded,
  output logic        irq_skipped,
  output logic        event_valid,
  output logic [7:0]  event_code,
  output logic [15:0] event_frame,

  // Frame report for the status replies, valid with sent_valid
  output logic        sent_valid,
  output logic [15:0] sent_frame,
  output logic [35:0] sent_damage,
  output logic [2:0]  sent_flags,
  output logic [23:0] sent_lost_datagrams,
  output logic [23:0] sent_rolled_back,
  output logic [23:0] sent_lost_blocks,
  output logic [23:0] sent_latency
);

  localparam logic [7:0] EVENT_NO_TIME      = 8'h01;
  localparam logic [7:0] EVENT_FRAME_CUT    = 8'h02;
  localparam logic [7:0] EVENT_TIME_DROPPED = 8'h03;
  localparam logic [7:0] EVENT_TILE_RANGE   = 8'h04;

  function automatic logic [5:0] tile_count(logic [2:0] wide, logic [2:0] high);
    logic [5:0] total;
    total = '0;
    if (high[0]) total = total + 6'(wide);
    if (high[1]) total = total + (6'(wide) << 1);
    if (high[2]) total = total + (6'(wide) << 2);
    return total;
  endfunction

  // FRAME TIME QUEUE
  // Reports arrive in frame order and usually before the frame's tiles. A
  // full queue drops its oldest report.
  logic        times_empty;
  logic        times_full;
  logic [39:0] times_head;
  logic        times_pop;
  logic        lookup_pop;

  assign times_pop = lookup_pop || (times_full && time_valid);

  /* verilator lint_off PINCONNECTEMPTY */
  idwt_fifo #(.WIDTH(40), .DEPTH(16)) u_times (
    .clk(clk), .rst_n(rst_n),
    .push(time_valid), .push_data({time_frame, time_stamp}),
    .pop(times_pop), .head(times_head),
    .empty(times_empty), .full(times_full), .count()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // BACK BUFFER
  typedef enum logic [1:0] {BACK_EMPTY, BACK_FILLING, BACK_READY} back_t;

  back_t       back_state;
  logic        back_buffer;
  logic [15:0] back_frame;
  logic [2:0]  back_wide;
  logic [2:0]  back_high;
  logic [35:0] back_written;
  logic [35:0] back_damaged;
  logic [35:0] back_in_grid;
  logic [9:0]  back_rolled_back;
  logic [9:0]  back_lost;
  logic        back_closed;
  logic        back_time_valid;
  logic [23:0] back_time;

  logic        skipping;
  logic [15:0] skip_frame;
  logic        in_flight;
  logic        flight_damaged;
  logic        flight_range;     // tile number 36 or more
  logic [35:0] flight_bit;       // tile number decoded at the grant
  logic [4:0]  flight_rolled_back;
  logic [4:0]  flight_lost;
  logic        flight_last;
  logic        flight_closed;

  logic decide_discard;
  logic decide_fill;
  logic decide_new;
  logic decide_cut;
  logic decision_pending;
  logic        time_write;
  logic        time_fallback;
  logic        front_busy;
  logic        pix_reset_seen;  // pix_in_reset, registered here

  // The flag comes from a synchronizer placed near the video port and
  // enables much of the front and reader state, so it is registered once
  // more next to its loads. A reset of the other domain is seen a cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pix_reset_seen <= 1'b0;
    else        pix_reset_seen <= pix_in_reset;
  end
  logic        decide_swap;
  logic        swap;
  logic        skip_now;
  logic [23:0] back_age;
  logic        grant_discard;
  logic        grant_fill;
  logic        grant_new;
  logic        cut_frame;
  logic        complete;
  logic [35:0] grid_mask;
  logic        older;

  // The age is computed in one cycle, compared in the next and used in the
  // third. The result counts only after the frame's time has been stable for
  // three cycles, and every change of the back buffer clears it, so a stale
  // result never skips a frame. A new frame needs no term of its own here,
  // because it starts from an empty back buffer, which clears the chain.
  logic        aged;
  logic [23:0] age_held;
  logic        age_over;
  logic        time_settling;
  logic        time_settled;
  logic        time_steady;
  logic        back_change;

  assign back_age    = time_now - back_time;
  assign skip_now    = aged && back_state != BACK_EMPTY && !swap;
  assign back_change = grant_new || decide_swap || swap || skip_now || time_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_held      <= '0;
      age_over      <= 1'b0;
      time_settling <= 1'b0;
      time_settled  <= 1'b0;
      time_steady   <= 1'b0;
      aged          <= 1'b0;
    end else begin
      age_held      <= back_age;
      age_over      <= age_held >= 24'(LIMIT_TICKS - GUARD_TICKS);
      time_settling <= back_state != BACK_EMPTY && back_time_valid && !back_change;
      time_settled  <= time_settling && !back_change;
      time_steady   <= time_settled && !back_change;
      aged          <= time_steady && !back_change && age_over;
    end
  end

  // The swap is decided one cycle ahead of acting, and a frame chosen for the
  // swap is no longer skipped.
  assign decide_swap = back_state == BACK_READY && !skip_now && !front_busy && !swap
                    && raster_ready && !pix_reset_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) swap <= 1'b0;
    else        swap <= decide_swap;
  end

  // Tile admission. The decision is registered, and the tile fields are still
  // held by idwt53 in the cycle the registered decision acts.

  assign decision_pending = grant_discard || grant_fill || grant_new || cut_frame;

  always_comb begin
    decide_discard = 1'b0;
    decide_fill    = 1'b0;
    decide_new     = 1'b0;
    decide_cut     = 1'b0;
    if (tile_req_valid && !in_flight && !skip_now && !decision_pending) begin
      if (skipping && tile_req_frame == skip_frame)                        decide_discard = 1'b1;
      else if (back_state == BACK_FILLING && tile_req_frame == back_frame) decide_fill    = 1'b1;
      else if (back_state == BACK_FILLING)                                 decide_cut     = 1'b1;
      else if (back_state == BACK_EMPTY)                                   decide_new     = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_discard <= 1'b0;
      grant_fill    <= 1'b0;
      grant_new     <= 1'b0;
      cut_frame     <= 1'b0;
    end else begin
      grant_discard <= decide_discard;
      grant_fill    <= decide_fill;
      grant_new     <= decide_new;
      cut_frame     <= decide_cut;
    end
  end

  assign tile_grant         = grant_discard || grant_fill || grant_new;
  assign tile_grant_discard = grant_discard;
  assign tile_grant_buffer  = back_buffer;

  // The grid fields are registered here and the mask from them, because
  // idwt53 sits far away on the die. idwt53 sets the fields at least two
  // cycles before it asks and holds them through REQUEST, so the mask of
  // the cycle before a grant is the mask of the granted tile, which the
  // simulation check below confirms.
  logic [2:0]  grid_wide_q, grid_high_q;

  function automatic logic [35:0] grid_of(logic [2:0] wide, logic [2:0] high);
    for (int t = 0; t < 36; t++) grid_of[t] = 6'(t) < tile_count(wide, high);
  endfunction

  always_ff @(posedge clk) begin
    grid_wide_q <= tile_req_tiles_wide;
    grid_high_q <= tile_req_tiles_high;
    grid_mask   <= grid_of(grid_wide_q, grid_high_q);
  end

  // The unit's four-state run drives random inputs that break the request
  // protocol, so it defines RANDOM_INPUTS and leaves the check out.
`ifndef SYNTHESIS
`ifndef RANDOM_INPUTS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (grant_new && grid_mask !== grid_of(tile_req_tiles_wide, tile_req_tiles_high)) begin
      $fatal(1, "frame_seq: tile grid fields changed in the cycle before a new frame's grant");
    end
  end
`endif
`endif

  // Frame time lookup for the frame in the back buffer. The comparison with
  // the queue head is registered and marked stale whenever the head or the
  // back frame changes. A second report of a frame that already has its time
  // replaces it, because path_merge repeats a report only with an earlier
  // arrival.
  logic [15:0] frame_gap;
  logic [15:0] head_frame;
  logic        head_seen;
  logic        head_checked;
  logic        head_match;
  logic        head_older;
  logic        time_found;

  assign frame_gap  = back_frame - head_frame;
  assign older      = frame_gap != '0 && !frame_gap[15];
  assign lookup_pop = head_checked && back_state != BACK_EMPTY
                   && (head_match || !back_time_valid && head_older);
  assign time_found = lookup_pop && head_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_frame   <= '0;
      head_seen    <= 1'b0;
      head_checked <= 1'b0;
      head_match   <= 1'b0;
      head_older   <= 1'b0;
    end else begin
      head_frame   <= times_head[39:24];
      head_seen    <= !times_empty && !times_pop && !grant_new;
      head_checked <= head_seen && !times_pop && !grant_new;
      head_match   <= head_frame == back_frame;
      head_older   <= older;
    end
  end

  assign complete      = tile_written && in_flight && flight_last;
  assign time_fallback = (complete || cut_frame) && !back_time_valid && !time_found;
  assign time_write    = time_found || time_fallback;

  // Events
  logic       event_next;
  logic [7:0] event_next_code;
  logic [15:0] event_next_frame;

  // Skipped frames since the last trailer
  logic [23:0] skipped_list [4];   // trailer fields, 0xFFFFFF where unused
  logic [2:0]  skipped_listed;
  logic [30:0] skipped_since;
  logic        snapshot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_state        <= BACK_EMPTY;
      back_buffer       <= 1'b0;
      back_frame        <= '0;
      back_wide         <= '0;
      back_high         <= '0;
      back_written      <= '0;
      back_damaged      <= '0;
      back_in_grid      <= '0;
      back_rolled_back  <= '0;
      back_lost         <= '0;
      back_closed       <= 1'b0;
      back_time_valid   <= 1'b0;
      back_time         <= '0;
      skipping          <= 1'b0;
      skip_frame        <= '0;
      in_flight         <= 1'b0;
      flight_damaged    <= 1'b0;
      flight_range      <= 1'b0;
      flight_bit        <= '0;
      flight_rolled_back <= '0;
      flight_lost       <= '0;
      flight_last       <= 1'b0;
      flight_closed     <= 1'b0;
    end else begin
      // New frame: the written and damage maps start clear in every case.
      if (grant_new) begin
        back_state        <= BACK_FILLING;
        back_frame        <= tile_req_frame;
        back_wide         <= tile_req_tiles_wide;
        back_high         <= tile_req_tiles_high;
        back_written      <= '0;
        back_damaged      <= '0;
        back_in_grid      <= grid_mask;
        back_rolled_back  <= '0;
        back_lost         <= '0;
        back_closed       <= 1'b0;
        back_time_valid   <= 1'b0;
          skipping          <= 1'b0;
      end

      if (grant_fill || grant_new) begin
        in_flight          <= 1'b1;
        flight_range       <= tile_req_tile >= 6'd36;
        flight_bit         <= 36'(1) << tile_req_tile;
        flight_damaged     <= tile_req_damaged;
        flight_rolled_back <= tile_req_rolled_back;
        flight_lost        <= tile_req_lost;
        flight_last        <= tile_req_last;
        flight_closed      <= tile_req_closed_by_loss;
      end

      if (grant_discard && tile_req_last) skipping <= 1'b0;

      // A tile of a later frame closes the frame being filled.
      if (cut_frame) begin
        back_state  <= BACK_READY;
        back_closed <= 1'b1;
      end

      if (tile_written && in_flight) begin
        in_flight <= 1'b0;
        back_written <= back_written | flight_bit;
        if (flight_damaged) back_damaged <= back_damaged | flight_bit;
        back_rolled_back <= back_rolled_back + 10'(flight_rolled_back);
        back_lost        <= back_lost + 10'(flight_lost);
        back_closed      <= back_closed | flight_closed;
        if (flight_last) back_state <= BACK_READY;
      end

      if (time_found) begin
        back_time_valid <= 1'b1;
        back_time       <= times_head[23:0];
      end

      // A frame without a time report is timed from its completion.
      if (time_fallback) begin
        back_time_valid   <= 1'b1;
        back_time         <= time_now;
      end

      // Skip at the limit. Tiles still to come for the frame are discarded.
      if (skip_now) begin
        back_state <= BACK_EMPTY;
        in_flight  <= 1'b0;
        if (back_state == BACK_FILLING && !complete) begin
          skipping   <= 1'b1;
          skip_frame <= back_frame;
        end
      end

      if (swap) begin
        back_state  <= BACK_EMPTY;
        back_buffer <= !back_buffer;
      end
    end
  end

  always_comb begin
    event_next       = 1'b0;
    event_next_code  = '0;
    event_next_frame = back_frame;
    if (cut_frame) begin
      event_next      = 1'b1;
      event_next_code = EVENT_FRAME_CUT;
    end else if ((complete || cut_frame) && !back_time_valid && !time_found) begin
      event_next      = 1'b1;
      event_next_code = EVENT_NO_TIME;
    end else if (tile_written && in_flight && flight_range) begin
      event_next      = 1'b1;
      event_next_code = EVENT_TILE_RANGE;
    end else if (times_full && time_valid) begin
      event_next       = 1'b1;
      event_next_code  = EVENT_TIME_DROPPED;
      event_next_frame = times_head[39:24];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_code  <= '0;
      event_frame <= '0;
    end else begin
      event_valid <= event_next;
      event_code  <= event_next_code;
      event_frame <= event_next_frame;
    end
  end

  // FRONT BUFFER
  logic [15:0] front_frame;
  logic [2:0]  front_wide;
  logic [2:0]  front_high;
  logic [35:0] front_damage;
  logic [9:0]  front_rolled_back;
  logic [9:0]  front_lost;
  logic        front_closed;
  logic [23:0] front_time;
  logic [23:0] front_latency;
  logic        front_degraded;
  logic        front_release;

  assign front_release = front_busy && (frame_sent || pix_reset_seen);

  // The damaged tiles of a released frame are counted one per cycle
  // afterwards, so TILES_DAMAGED needs only an incrementer.
  logic [35:0] damage_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      damage_shift   <= '0;
      front_degraded <= 1'b0;
    end else begin
      if (swap) front_degraded <= ((back_damaged | ~back_written) & back_in_grid) != '0;
      if (front_release) damage_shift <= front_damage;
      else               damage_shift <= damage_shift >> 1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_busy        <= 1'b0;
      front_frame       <= '0;
      front_wide        <= '0;
      front_high        <= '0;
      front_damage      <= '0;
      front_rolled_back <= '0;
      front_lost        <= '0;
      front_closed      <= 1'b0;
      front_time        <= '0;
      front_latency     <= '0;
    end else begin
      if (swap) begin
        front_busy        <= 1'b1;
        front_frame       <= back_frame;
        front_wide        <= back_wide;
        front_high        <= back_high;
        front_damage      <= (back_damaged | ~back_written) & back_in_grid;
        front_rolled_back <= back_rolled_back;
        front_lost        <= back_lost;
        front_closed      <= back_closed;
        front_time        <= back_time;
        front_latency     <= '0;
      end else if (front_release) begin
        front_busy <= 1'b0;
      end

      if (frame_started && front_busy) front_latency <= time_now - front_time;
    end
  end

  // COUNTERS
  logic [2:0]  trailer_flags;
  logic        latency_taken;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] latency_excess;   // borrow of latency_max - front_latency in bit 31
  /* verilator lint_on UNUSEDSIGNAL */

  // Written as a subtraction, so the compare maps to a carry chain.
  assign latency_excess = {1'b0, latency_max} - {1'b0, 31'(front_latency)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) latency_taken <= 1'b0;
    else        latency_taken <= frame_started && front_busy;
  end

  // Each counter keeps a flag for all ones, set from the compare one count
  // below, so its enable needs no wide AND.
  logic out_top;
  logic degraded_top;
  logic skipped_top;
  logic damaged_top;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_out      <= '0;
      frames_degraded <= '0;
      frames_skipped  <= '0;
      tiles_damaged   <= '0;
      out_top         <= 1'b0;
      degraded_top    <= 1'b0;
      skipped_top     <= 1'b0;
      damaged_top     <= 1'b0;
      latency_last    <= '0;
      latency_max     <= '0;
      irq_frame_out   <= 1'b0;
      irq_degraded    <= 1'b0;
      irq_skipped     <= 1'b0;
    end else begin
      irq_frame_out <= front_release;
      irq_degraded  <= front_release && front_degraded;
      irq_skipped   <= skip_now;

      if (front_release && !out_top) begin
        frames_out <= frames_out + 1'b1;
        out_top    <= frames_out == 31'h7FFFFFFE;
      end

      if (front_release && front_degraded && !degraded_top) begin
        frames_degraded <= frames_degraded + 1'b1;
        degraded_top    <= frames_degraded == 31'h7FFFFFFE;
      end

      if (skip_now && !skipped_top) begin
        frames_skipped <= frames_skipped + 1'b1;
        skipped_top    <= frames_skipped == 31'h7FFFFFFE;
      end

      if (damage_shift[0] && !damaged_top) begin
        tiles_damaged <= tiles_damaged + 1'b1;
        damaged_top   <= tiles_damaged == 31'h7FFFFFFE;
      end

      // One cycle after line 0 the latency is in front_latency.
      if (latency_taken) begin
        latency_last <= 31'(front_latency);
        if (latency_excess[31]) latency_max <= 31'(front_latency);
      end
    end
  end

  // SKIPPED FRAME LIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skipped_listed <= '0;
      skipped_since  <= '0;
      for (int i = 0; i < 4; i++) skipped_list[i] <= 24'hFFFFFF;
    end else if (snapshot) begin
      skipped_listed <= skip_now ? 3'd1 : 3'd0;
      skipped_since  <= skip_now ? 31'd1 : 31'd0;
      for (int i = 0; i < 4; i++) skipped_list[i] <= 24'hFFFFFF;
      if (skip_now) skipped_list[0] <= {8'd0, back_frame};
    end else if (skip_now) begin
      if (!(&skipped_since)) skipped_since <= skipped_since + 1'b1;
      if (skipped_listed == 3'd4) begin
        for (int i = 0; i < 3; i++) skipped_list[i] <= skipped_list[i + 1];
        skipped_list[3] <= {8'd0, back_frame};
      end else begin
        skipped_list[skipped_listed[1:0]] <= {8'd0, back_frame};
        skipped_listed <= skipped_listed + 1'b1;
      end
    end
  end

  // LINE READER
  // Reads the front buffer line by line, three pixels per word and one in the
  // last word of each tile row, and pushes a two-word frame header, the
  // pixels and the trailer line into the line FIFO.
  typedef enum logic [2:0] {READ_IDLE, READ_HEAD0, READ_HEAD1, READ_PIXELS, READ_TRAILER, READ_DRAIN} read_t;

  read_t       read_state;
  logic [20:0] line_base;
  logic [20:0] issue_addr;
  logic [9:0]  issue_left;       // words left in the current line
  logic [10:0] issue_lines_left;
  logic        issue_busy;
  logic [4:0]  reserved;
  logic        reserved_full;    // reserved == 16
  logic [4:0]  outstanding;
  logic        issue;
  logic        read_space;
  logic [9:0]  line_words;

  assign line_words  = (10'(front_wide) << 6) + (10'(front_wide) << 4) + (10'(front_wide) << 2)
                     + (10'(front_wide) << 1);

  assign issue = issue_busy && read_state != READ_DRAIN && !reserved_full && read_space;

  idwt_skid #(.WIDTH(21)) u_read_queue (
    .clk(clk), .rst_n(read_rst_n),
    .push(issue), .push_data(issue_addr),
    .space(read_space),
    .out_valid(r_req_valid), .out_ready(r_req_ready), .out_data(r_req_addr)
  );

  assign r_req_write   = 1'b0;
  assign r_req_wdata   = '0;
  assign r_req_byte_en = '0;

  logic        words_empty;
  logic [35:0] words_head;
  logic        words_pop;

  /* verilator lint_off PINCONNECTEMPTY */
  idwt_fifo #(.WIDTH(36), .DEPTH(16)) u_words (
    .clk(clk), .rst_n(read_rst_n),
    .push(r_rsp_valid), .push_data(r_rsp_rdata),
    .pop(words_pop), .head(words_head),
    .empty(words_empty), .full(), .count()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Unpacking and the trailer
  logic [2:0]  pixel_slot;        // one-hot slot in READ_PIXELS, zero elsewhere
  logic [6:0]  unpack_word;       // 0 to 85 within a tile row
  logic [2:0]  unpack_tiles_left;
  logic [10:0] unpack_lines_left;
  logic        word_last;         // unpack_word == 85
  logic        tiles_last;        // unpack_tiles_left == 0
  logic        lines_last;        // unpack_lines_left == 0
  logic        frame_end;         // the pixel in hand is the frame's last
  logic [10:0] trailer_last;
  logic [10:0] trailer_index;
  logic [31:0] crc;
  logic [23:0] trailer_field;
  logic [23:0] snap_lost;
  logic [23:0] snap_skipped;
  logic [23:0] snap_list [4];      // trailer fields 9 to 12
  logic        snap_any_skipped;
  logic [30:0] lost_at_trailer;
  logic [30:0] lost_since;        // lost datagrams at the snapshot less lost_at_trailer
  logic        snapshot_late;
  logic [23:0] snap_lost_now;
  logic [11:0] pixel_out;
  logic        push;
  logic        last_slot;
  logic [31:0] crc_final;
  logic [1:0]  trailer_phase;     // field chosen in 0, half in 1, pushed in 2
  logic        trailer_tail;      // words 32 on, all zero
  logic [23:0] field_held;        // trailer_field of the current index, a cycle late
  logic [12:0] other_word;
  logic [11:0] trailer_out;
  logic        reader_abort;
  logic        line_push;
  logic        line_space;
  (* keep *) logic [12:0] line_word;

  // last_slot is a register kept in step with pixel_slot and unpack_word:
  // the pixel in hand is the last of its word.
  assign crc_final = ~crc;
  assign frame_end = last_slot && word_last && tiles_last && lines_last;

  // The slot is zero outside READ_PIXELS, so the pixel needs no state
  // decode. Only slot 0 reads the queue head. The other two pixels come from
  // a copy of the head taken in every slot-0 cycle, which keeps the LUT RAM
  // read one LUT away from the line queue.
  logic [23:0] word_rest;

  always_ff @(posedge clk) begin
    if (pixel_slot[0]) word_rest <= words_head[23:0];
  end

  assign pixel_out = {12{pixel_slot[1]}} & word_rest[23:12]
                   | {12{pixel_slot[2]}} & word_rest[11:0];


  always_comb begin
    case (trailer_index[4:1])
      4'd0:    trailer_field = 24'hA5F00F;
      4'd1:    trailer_field = {8'd0, front_frame};
      4'd2:    trailer_field = front_damage[23:0];
      4'd3:    trailer_field = {12'd0, front_damage[35:24]};
      4'd4:    trailer_field = {21'd0, trailer_flags};
      4'd5:    trailer_field = snap_lost;
      4'd6:    trailer_field = {14'd0, front_rolled_back};
      4'd7:    trailer_field = {14'd0, front_lost};
      4'd8:    trailer_field = snap_skipped;
      4'd9:    trailer_field = snap_list[0];
      4'd10:   trailer_field = snap_list[1];
      4'd11:   trailer_field = snap_list[2];
      4'd12:   trailer_field = snap_list[3];
      4'd13:   trailer_field = front_latency;
      4'd14:   trailer_field = crc_final[23:0];
      default: trailer_field = {16'd0, crc_final[31:24]};
    endcase
  end

  assign trailer_flags = {snap_any_skipped, front_closed, front_degraded};
  // The snapshot is taken one cycle after the last pixel enters the FIFO.
  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) snapshot <= 1'b0;
    else             snapshot <= read_state == READ_PIXELS && line_push && frame_end;
  end

  always_comb begin
    push       = 1'b0;
    other_word = '0;
    words_pop  = 1'b0;
    case (read_state)
      READ_HEAD0: begin
        push       = 1'b1;
        other_word = {1'b1, front_wide, front_high, front_frame[15:10]};
      end
      READ_HEAD1: begin
        push       = 1'b1;
        other_word = {1'b1, front_frame[9:0], 2'b00};
      end
      READ_PIXELS: begin
        push      = !words_empty;
        words_pop = !words_empty && line_space && last_slot;
      end
      READ_TRAILER: begin
        push       = trailer_tail || trailer_phase == 2'd2;
        other_word = trailer_tail ? 13'd0 : {1'b0, trailer_out};
      end
      READ_DRAIN: words_pop = !words_empty;
      default: ;
    endcase
  end

  // Kept as nets so that synthesis, which sees the LUT RAM output as early as
  // a register, leaves the queue head a single LUT ahead of the line queue.
  (* keep *) logic [12:0] line_fixed;

  assign line_fixed = other_word | {1'b0, pixel_out};
  assign line_word  = line_fixed | {1'b0, {12{pixel_slot[0]}} & words_head[35:24]};

  // A two-entry queue in front of the line FIFO keeps its ready signal away
  // from the reader's counters.
  idwt_skid #(.WIDTH(13)) u_line_queue (
    .clk(clk), .rst_n(read_rst_n),
    .push(line_push), .push_data(line_word),
    .space(line_space),
    .out_valid(line_valid), .out_ready(line_ready), .out_data(line_data)
  );

  // CRC-32 of the link, two bytes per word, most significant byte first
  function automatic logic [31:0] crc_word(logic [31:0] state, logic [11:0] word);
    logic [15:0] data;
    logic [31:0] next;
    data = {4'd0, word};
    next = state;
    for (int b = 0; b < 2; b++) begin
      next = next ^ 32'(data[15 - 8 * b -: 8]);
      for (int i = 0; i < 8; i++) next = next[0] ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    end
    return next;
  endfunction

  assign reader_abort = pix_reset_seen && read_state != READ_IDLE && read_state != READ_DRAIN;
  assign line_push    = push && line_space;

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_state      <= READ_IDLE;
      line_base       <= '0;
      issue_addr      <= '0;
      issue_left      <= '0;
      issue_lines_left <= '0;
      issue_busy      <= 1'b0;
      pixel_slot      <= '0;
      unpack_word     <= '0;
      last_slot       <= 1'b0;
      unpack_tiles_left <= '0;
      unpack_lines_left <= '0;
      word_last       <= 1'b0;
      tiles_last      <= 1'b0;
      lines_last      <= 1'b0;
      trailer_last      <= '0;
      trailer_index   <= '0;
      trailer_phase   <= '0;
      trailer_tail    <= 1'b0;
      field_held      <= '0;
      trailer_out     <= '0;
      crc             <= '1;
      snap_lost       <= '0;
      snap_skipped    <= '0;
      snap_any_skipped <= 1'b0;
      lost_at_trailer <= '0;
      lost_since      <= '0;
      snapshot_late   <= 1'b0;
      for (int i = 0; i < 4; i++) snap_list[i] <= '0;
    end else begin
      // Read issue
      if (swap) begin
        line_base  <= back_buffer ? 21'h121800 : 21'h060000;
        issue_addr <= back_buffer ? 21'h121800 : 21'h060000;
        issue_left <= (10'(back_wide) << 6) + (10'(back_wide) << 4) + (10'(back_wide) << 2)
                    + (10'(back_wide) << 1);
        issue_lines_left <= (11'(back_high) << 8) - 1'b1;
        issue_busy <= 1'b1;
      end else if (issue) begin
        if (issue_left == 10'd1) begin
          line_base  <= line_base + 21'd516;
          issue_addr <= line_base + 21'd516;
          issue_left <= line_words;
          issue_lines_left <= issue_lines_left - 1'b1;
          if (issue_lines_left == '0) issue_busy <= 1'b0;
        end else begin
          issue_addr <= issue_addr + 1'b1;
          issue_left <= issue_left - 1'b1;
        end
      end

      if (reader_abort) issue_busy <= 1'b0;

      // Output
      case (read_state)
        READ_IDLE: if (swap) begin
          read_state  <= READ_HEAD0;
          unpack_word <= '0;
          word_last   <= 1'b0;
          last_slot   <= 1'b0;
          unpack_tiles_left <= back_wide - 1'b1;
          tiles_last        <= back_wide == 3'd1;
          unpack_lines_left <= (11'(back_high) << 8) - 1'b1;
          lines_last        <= 1'b0;
          trailer_last      <= 11'({back_wide, 8'd0}) - 1'b1;
        end

        READ_HEAD0: if (line_push) read_state <= READ_HEAD1;
        READ_HEAD1: if (line_push) begin
          read_state <= READ_PIXELS;
          pixel_slot <= 3'b001;
        end

        READ_PIXELS: if (line_push) begin
          last_slot <= last_slot ? unpack_word == 7'd84 : pixel_slot[1] || word_last;
          if (last_slot) begin
            pixel_slot <= frame_end ? 3'b000 : 3'b001;
            if (word_last) begin
              unpack_word <= '0;
              word_last   <= 1'b0;
              if (tiles_last) begin
                unpack_tiles_left <= front_wide - 1'b1;
                tiles_last        <= front_wide == 3'd1;
                unpack_lines_left <= unpack_lines_left - 1'b1;
                lines_last        <= unpack_lines_left == 11'd1;
                if (lines_last) begin
                  read_state    <= READ_TRAILER;
                  trailer_index <= '0;
                  trailer_phase <= '0;
                  trailer_tail  <= 1'b0;
                  crc           <= '1;
                end
              end else begin
                unpack_tiles_left <= unpack_tiles_left - 1'b1;
                tiles_last        <= unpack_tiles_left == 3'd1;
              end
            end else begin
              unpack_word <= unpack_word + 1'b1;
              word_last   <= unpack_word == 7'd84;
            end
          end else begin
            pixel_slot <= pixel_slot << 1;
          end
        end

        // Words 0 to 31 take three cycles each, so the field selection, the
        // half selection and the CRC update sit in separate cycles. The zero
        // words after them go out one per cycle.
        READ_TRAILER: begin
          if (trailer_tail) begin
            if (line_push) begin
              trailer_index <= trailer_index + 1'b1;
              if (trailer_index == trailer_last) read_state <= READ_IDLE;
            end
          end else if (trailer_phase == 2'd0) begin
            trailer_phase <= 2'd1;
          end else if (trailer_phase == 2'd1) begin
            trailer_out   <= trailer_index[0] ? field_held[23:12] : field_held[11:0];
            trailer_phase <= 2'd2;
          end else if (line_push) begin
            trailer_phase <= 2'd0;
            if (trailer_index < 11'd28) crc <= crc_word(crc, trailer_out);
            trailer_index <= trailer_index + 1'b1;
            if (trailer_index == 11'd31) trailer_tail <= 1'b1;
          end
        end

        READ_DRAIN: if (outstanding == '0 && words_empty && !r_req_valid) read_state <= READ_IDLE;

        default: read_state <= READ_IDLE;
      endcase

      if (reader_abort) begin
        read_state <= READ_DRAIN;
        pixel_slot <= '0;
      end

      // The field is registered in every cycle. The index and the CRC change
      // only as a word is pushed, so in phase 1 it is the field of the index.
      field_held <= trailer_field;

      // Trailer snapshot of the counts since the previous trailer
      if (snapshot) begin
        lost_at_trailer <= lost_datagrams;
        lost_since      <= lost_datagrams - lost_at_trailer;
        snap_skipped    <= skipped_since > 31'hFFFFFF ? 24'hFFFFFF : 24'(skipped_since);
        snap_any_skipped <= skipped_listed != '0;
        for (int i = 0; i < 4; i++) snap_list[i] <= skipped_list[i];
      end

      // The lost count saturates a cycle after the snapshot. Its first use
      // in the trailer is at word 10.
      snapshot_late <= snapshot;
      if (snapshot_late) snap_lost <= snap_lost_now;
    end
  end

  // A front released in the cycle after the snapshot reports the new count.
  assign snap_lost_now = snapshot_late ? (lost_since > 31'hFFFFFF ? 24'hFFFFFF : 24'(lost_since)) : snap_lost;

  // Read credits: words requested and not yet unpacked
  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      reserved      <= '0;
      reserved_full <= 1'b0;
      outstanding   <= '0;
    end else begin
      case ({issue, words_pop})
        2'b10: begin
          reserved      <= reserved + 1'b1;
          reserved_full <= reserved == 5'd15;
        end
        2'b01: begin
          reserved      <= reserved - 1'b1;
          reserved_full <= 1'b0;
        end
        default: ;
      endcase

      case ({issue, r_rsp_valid})
        2'b10:   outstanding <= outstanding + 1'b1;
        2'b01:   outstanding <= outstanding - 1'b1;
        default: ;
      endcase
    end
  end

  // REPORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_valid          <= 1'b0;
      sent_frame          <= '0;
      sent_damage         <= '0;
      sent_flags          <= '0;
      sent_lost_datagrams <= '0;
      sent_rolled_back    <= '0;
      sent_lost_blocks    <= '0;
      sent_latency        <= '0;
    end else begin
      sent_valid <= front_release;
      if (front_release) begin
        sent_frame          <= front_frame;
        sent_damage         <= front_damage;
        sent_flags          <= trailer_flags;
        sent_lost_datagrams <= snap_lost_now;
        sent_rolled_back    <= {14'd0, front_rolled_back};
        sent_lost_blocks    <= {14'd0, front_lost};
        sent_latency        <= front_latency;
      end
    end
  end

`ifndef SYNTHESIS
  // SIMULATION CHECKS
  // The pixel slot stands for the reader state in the line word, and the end
  // flags for their counters.
  // Registers hold random values until the first reset, so the checks wait
  // for it.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      if (read_state == READ_PIXELS && !$onehot(pixel_slot)) $fatal(1, "frame_seq: pixel slot not one-hot");
      if (read_state != READ_PIXELS && pixel_slot != '0) $fatal(1, "frame_seq: pixel slot set outside READ_PIXELS");
      if (read_state == READ_PIXELS
          && (word_last != (unpack_word == 7'd85) || tiles_last != (unpack_tiles_left == '0)
              || lines_last != (unpack_lines_left == '0)))
        $fatal(1, "frame_seq: reader end flags out of step");
      if (reserved_full != (reserved == 5'd16)) $fatal(1, "frame_seq: reserved_full out of step");
    end
  end
`endif

endmodule
