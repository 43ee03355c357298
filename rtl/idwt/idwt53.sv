// Inverse reversible 5/3 wavelet of one 256 x 256 tile, three levels, SRAM A to SRAM B.
module idwt53 (
  input  logic        clk,
  input  logic        rst_n,

  // Tile jobs
  input  logic        job_valid,
  output logic        job_ready,
  input  logic [2:0]  job_buffer,
  input  logic [15:0] job_frame,
  input  logic [5:0]  job_tile,
  input  logic [2:0]  job_tiles_wide,
  input  logic [2:0]  job_tiles_high,
  input  logic [18:0] job_lost_mask,
  input  logic        job_damaged,
  input  logic [4:0]  job_rolled_back,
  input  logic [4:0]  job_lost,
  input  logic        job_last_of_frame,
  input  logic        job_closed_by_loss,

  // Tile buffer return
  output logic        ret_valid,
  input  logic        ret_ready,
  output logic [2:0]  ret_buffer,

  // SRAM A port 0, coefficient reads
  output logic        a_req_valid,
  input  logic        a_req_ready,
  output logic        a_req_write,
  output logic [18:0] a_req_addr,
  output logic [35:0] a_req_wdata,
  output logic [3:0]  a_req_byte_en,
  input  logic        a_rsp_valid,
  input  logic [35:0] a_rsp_rdata,

  // SRAM B port 3, pixel writes
  output logic        b_req_valid,
  input  logic        b_req_ready,
  output logic        b_req_write,
  output logic [20:0] b_req_addr,
  output logic [35:0] b_req_wdata,
  output logic [3:0]  b_req_byte_en,
  input  logic        b_rsp_valid,

  // Frame sequencer
  output logic        tile_req_valid,
  output logic [15:0] tile_req_frame,
  output logic [5:0]  tile_req_tile,
  output logic [2:0]  tile_req_tiles_wide,
  output logic [2:0]  tile_req_tiles_high,
  output logic        tile_req_damaged,
  output logic [4:0]  tile_req_rolled_back,
  output logic [4:0]  tile_req_lost,
  output logic        tile_req_last,
  output logic        tile_req_closed_by_loss,
  input  logic        tile_grant,
  input  logic        tile_grant_buffer,
  input  logic        tile_grant_discard,
  output logic        tile_written,

  output logic [19:0] tile_cycles       // cycles of the last transformed tile
);

  localparam int W          = 23;
  localparam int WORD_DEPTH = 16;
  localparam int LL_DEPTH   = 32;
  localparam int PIX_DEPTH  = 16;

  // TILE CONTROL
  typedef enum logic [2:0] {IDLE, LOCATE, REQUEST, LAUNCH, RUN, RETURN} state_t;

  state_t      state;
  logic [2:0]  buffer;
  logic [18:0] lost_mask;
  logic [2:0]  tile_x;
  logic [2:0]  tile_y;
  logic [5:0]  remainder;
  logic        fb_select;
  logic        start;
  logic        start_next;
  logic [2:0]  start_copy;   // start again for each level, placed near it
  logic        started;
  logic        reads_done;
  logic        writes_done;
  logic        engines_done;
  logic        returned;
  logic        tile_complete;
  logic        finish;

  logic        locate_wait;    // the step registers follow remainder a cycle late
  logic        step_fits;
  logic [5:0]  step_rest;
  logic        stepping;
  logic        gen_clear;      // first cycle of REQUEST
  logic        running;        // state == RUN

  assign job_ready = state == IDLE;
  assign finish    = (state == RUN && tile_complete) || (state == RETURN && ret_valid && ret_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state                   <= IDLE;
      buffer                  <= '0;
      lost_mask               <= '0;
      tile_x                  <= '0;
      tile_y                  <= '0;
      remainder               <= '0;
      fb_select               <= 1'b0;
      start                   <= 1'b0;
      started                 <= 1'b0;
      gen_clear               <= 1'b0;
      running                 <= 1'b0;
      locate_wait             <= 1'b0;
      tile_req_frame          <= '0;
      tile_req_tile           <= '0;
      tile_req_tiles_wide     <= '0;
      tile_req_tiles_high     <= '0;
      tile_req_damaged        <= 1'b0;
      tile_req_rolled_back    <= '0;
      tile_req_lost           <= '0;
      tile_req_last           <= 1'b0;
      tile_req_closed_by_loss <= 1'b0;
    end else begin
      started <= state == RUN;
      start   <= start_next;
      gen_clear <= state == LOCATE && !locate_wait && !step_fits;
      running <= start || (running && !finish);
      case (state)
        IDLE: if (job_valid) begin
          state                   <= LOCATE;
          buffer                  <= job_buffer;
          lost_mask               <= job_lost_mask;
          remainder               <= job_tile;
          tile_y                  <= '0;
          locate_wait             <= 1'b1;
          tile_req_frame          <= job_frame;
          tile_req_tile           <= job_tile;
          tile_req_tiles_wide     <= job_tiles_wide;
          tile_req_tiles_high     <= job_tiles_high;
          tile_req_damaged        <= job_damaged;
          tile_req_rolled_back    <= job_rolled_back;
          tile_req_lost           <= job_lost;
          tile_req_last           <= job_last_of_frame;
          tile_req_closed_by_loss <= job_closed_by_loss;
        end

        // Tile row and column by repeated subtraction, at most seven steps.
        LOCATE: begin
          if (locate_wait) begin
            locate_wait <= 1'b0;
          end else if (step_fits) begin
            remainder <= step_rest;
            tile_y    <= tile_y + 1'b1;
          end else begin
            tile_x <= remainder[2:0];
            state  <= REQUEST;
          end
        end

        REQUEST: if (tile_grant) begin
          fb_select <= tile_grant_buffer;
          if (tile_grant_discard) state <= RETURN;
          else                    state <= LAUNCH;
        end

        LAUNCH:  state <= RUN;
        RUN:     if (finish) state <= IDLE;
        RETURN:  if (finish) state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  // The start reaches three levels across the wavelet, so each level gets a
  // register of its own.
  assign start_next = state == REQUEST && tile_grant && !tile_grant_discard;

  for (genvar g = 0; g < 3; g++) begin : g_start
    reg_copy u_start (.clk(clk), .rst_n(rst_n), .d(start_next), .q(start_copy[g]));
  end

  // The next subtraction is prepared from registers, so a step only loads.
  assign stepping = state == LOCATE && !locate_wait && step_fits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_fits <= 1'b0;
      step_rest <= '0;
    end else if (stepping) begin
      step_fits <= step_rest >= 6'(tile_req_tiles_wide) && tile_y != 3'd6;
      step_rest <= step_rest - 6'(tile_req_tiles_wide);
    end else begin
      step_fits <= tile_req_tiles_wide != '0 && remainder >= 6'(tile_req_tiles_wide) && tile_y != 3'd7;
      step_rest <= remainder - 6'(tile_req_tiles_wide);
    end
  end

  // Completion is registered, a cycle after the last of its conditions.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) tile_complete <= 1'b0;
    else        tile_complete <= state == RUN && started && reads_done && writes_done && engines_done
                              && returned && !tile_complete;
  end

  assign tile_req_valid = state == REQUEST;

  // The frame sequencer sits far from the wavelet on the die, so the tile end
  // reaches it from a register. It is in IDLE by then and asks for no grant
  // before the sequencer has seen the tile written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) tile_written <= 1'b0;
    else        tile_written <= finish;
  end

  // Tile cycle count for throughput checks
  logic [19:0] cycle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      tile_cycles <= '0;
    end else begin
      if (start)                          cycle_count <= 20'd1;
      else if (cycle_count != '1)         cycle_count <= cycle_count + 1'b1;
      if (state == RUN && finish)         tile_cycles <= cycle_count;
    end
  end

`ifndef SYNTHESIS
  // Registers hold random values until the first reset, so the simulation
  // checks wait for it.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) checks_armed <= 1'b1;
  end
`endif

  // ADDRESS GENERATORS
  // Each level reads its words in exactly the order its unpacker takes them.
  // Level 3 interleaves 3LL and 3HL words in L passes, every level
  // interleaves LH and HH words in H passes.
  logic [2:0]  gen_busy;
  logic [2:0]  gen_take;
  logic [14:0] gen_offset [3];
  logic [2:0]  gen_lost;
  logic [2:0]  gen_credit;

  for (genvar g = 0; g < 3; g++) begin : g_gen
    // g = 0 is level 3, g = 1 level 2, g = 2 level 1
    localparam int SL  = 5 + g;
    localparam int WB  = SL - 1;
    localparam int MM  = 1 << SL;
    localparam logic [14:0] HL_BASE = g == 0 ? 15'h7800 : g == 1 ? 15'h6000 : 15'h0000;
    localparam logic [14:0] LH_BASE = g == 0 ? 15'h7A00 : g == 1 ? 15'h6800 : 15'h2000;
    localparam logic [14:0] HH_BASE = g == 0 ? 15'h7C00 : g == 1 ? 15'h7000 : 15'h4000;
    localparam logic [14:0] LL_BASE = 15'h7E00;

    // The position registers hold the word after the current one, whose
    // offset and lost flag are already in registers, so a take only loads.
    logic          high;
    logic          second;
    logic [SL-1:0] row;
    logic [WB-1:0] word;
    logic          word_end;     // word == MM / 2 - 1
    logic          row_end;      // row == MM - 1
    logic          more;         // the position holds a word of this tile
    logic          pair_words;
    logic          last_word;
    logic [14:0]   band_base;
    logic          block_lost;
    logic [14:0]   offset;
    logic          busy;
    logic          lost;

    assign pair_words = g == 0 || high;
    assign last_word  = word_end && high && row_end && second;

    always_comb begin
      if (!high) band_base = (g == 0 && !second) ? LL_BASE : HL_BASE;
      else       band_base = second ? HH_BASE : LH_BASE;
    end

    // Lost flag of the word's code-block, codestream order. A level-1 band has
    // four blocks, picked by the top bits of row and word.
    always_comb begin
      logic [3:0] quad;
      quad = '0;
      if (g == 0)      block_lost = !high ? (second ? lost_mask[1] : lost_mask[0])
                                          : (second ? lost_mask[3] : lost_mask[2]);
      else if (g == 1) block_lost = !high ? lost_mask[4] : (second ? lost_mask[6] : lost_mask[5]);
      else begin
        quad       = !high ? lost_mask[10:7] : (second ? lost_mask[18:15] : lost_mask[14:11]);
        block_lost = quad[{row[SL-1], word[WB-1]}];
      end
    end

    assign gen_offset[g] = offset;
    assign gen_lost[g]   = lost;
    assign gen_busy[g]   = busy;

`ifndef SYNTHESIS
    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
      end else if (checks_armed) begin
        if (word_end != (word == WB'(MM / 2 - 1))) $fatal(1, "idwt53: word_end of level %0d out of step", g);
        if (row_end != (row == SL'(MM - 1)))       $fatal(1, "idwt53: row_end of level %0d out of step", g);
      end
    end
`endif

    // Band bases are aligned to the band size, so the offset is a plain OR.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        high     <= 1'b0;
        second   <= 1'b0;
        row      <= '0;
        word     <= '0;
        word_end <= 1'b0;
        row_end  <= 1'b0;
        more     <= 1'b0;
        busy     <= 1'b0;
        offset   <= '0;
        lost     <= 1'b0;
      end else if (gen_clear) begin
        high     <= 1'b0;
        second   <= 1'b0;
        row      <= '0;
        word     <= '0;
        word_end <= 1'b0;
        row_end  <= 1'b0;
        more     <= 1'b1;
        busy     <= 1'b0;
      end else if (start_copy[g] || gen_take[g]) begin
        offset <= band_base | 15'({row, word});
        lost   <= block_lost;
        busy   <= more;
        more   <= more && !last_word;
        if (pair_words && !second) begin
          second <= 1'b1;
        end else begin
          second   <= 1'b0;
          word     <= word + 1'b1;
          word_end <= word == WB'(MM / 2 - 2);
          if (word_end) begin
            high <= !high;
            if (high) begin
              row     <= row + 1'b1;
              row_end <= row == SL'(MM - 2);
            end
          end
        end
      end
    end
  end

  // REQUEST ARBITER
  // Round robin over the three levels. A word of a lost code-block is not
  // read, its tag alone goes into the order queue and delivers a zero word.
  // The choice is registered and takes effect in the next cycle. A level
  // chosen in one cycle cannot be chosen in the next, and the tag and request
  // queues keep room for the choice still pending.
  logic [2:0]  rr_hot;           // last level chosen
  logic [2:0]  ready_level;
  logic [2:0]  pick_hot;
  logic        pick_open;
  logic [2:0]  chosen_hot;
  logic [1:0]  chosen;
  logic        chosen_valid;
  logic        chosen_lost;
  logic        chosen_read;
  logic [14:0] chosen_offset;
  logic        req_space;
  logic        req_room;
  logic        tag_room;
  logic [4:0]  tag_used;
  logic        tag_empty;
  logic [2:0]  tag_head;
  logic        tag_pop;
  logic        tag_popped;       // a delivery, counted a cycle late
  logic        tag_push;

  assign chosen_valid = chosen_hot != '0;
  assign chosen       = {chosen_hot[2], chosen_hot[1]};
  assign chosen_read  = chosen_valid && !chosen_lost;
  assign req_room     = !a_req_valid || (req_space && !chosen_read);
  assign pick_open    = tag_room && req_room;

  // The room terms are common to all levels, so they gate the choice and
  // not the round robin.
  for (genvar g = 0; g < 3; g++) begin : g_pick
    localparam int NEXT  = (g + 1) % 3;
    localparam int AFTER = (g + 2) % 3;

    assign ready_level[g] = gen_busy[g] && gen_credit[g] && !chosen_hot[g];
    assign pick_hot[g]    = ready_level[g] && (rr_hot[AFTER]
                                           || rr_hot[NEXT] && !ready_level[AFTER]
                                           || rr_hot[g] && !ready_level[NEXT] && !ready_level[AFTER]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_hot      <= 3'b100;
      chosen_hot  <= '0;
      chosen_lost <= 1'b0;
    end else begin
      if (pick_open && ready_level != '0) rr_hot <= pick_hot;
      chosen_hot  <= pick_open ? pick_hot : '0;
      chosen_lost <= (pick_hot & gen_lost) != '0;
    end
  end

  assign gen_take = chosen_hot;

  always_comb begin
    chosen_offset = '0;
    for (int g = 0; g < 3; g++) if (chosen_hot[g]) chosen_offset = chosen_offset | gen_offset[g];
  end

  assign tag_push = chosen_valid;

  // Room for two more tags: one may be chosen while another is pending. A
  // delivery frees its tag a cycle late, which only delays the room.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) tag_popped <= 1'b0;
    else        tag_popped <= tag_pop;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_used <= '0;
      tag_room <= 1'b1;
    end else begin
      case ({tag_push, tag_popped})
        2'b10: begin
          tag_used <= tag_used + 1'b1;
          tag_room <= tag_used < 5'd14;
        end
        2'b01: begin
          tag_used <= tag_used - 1'b1;
          tag_room <= tag_used < 5'd16;
        end
        default: tag_room <= tag_used < 5'd15;
      endcase
    end
  end

  idwt_skid #(.WIDTH(19)) u_read_queue (
    .clk(clk), .rst_n(rst_n),
    .push(chosen_read), .push_data({1'b0, buffer, chosen_offset}),
    .space(req_space),
    .out_valid(a_req_valid), .out_ready(a_req_ready), .out_data(a_req_addr)
  );

  assign a_req_write   = 1'b0;
  assign a_req_wdata   = '0;
  assign a_req_byte_en = '0;

  /* verilator lint_off PINCONNECTEMPTY */
  idwt_fifo #(.WIDTH(3), .DEPTH(16)) u_tags (
    .clk(clk), .rst_n(rst_n),
    .push(tag_push), .push_data({chosen_lost, chosen}),
    .pop(tag_pop), .head(tag_head),
    .empty(tag_empty), .full(), .count()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // RESPONSE ORDERING
  logic        rsp_empty;
  logic [35:0] rsp_head;
  logic        rsp_pop;
  logic        deliver;
  logic [35:0] deliver_word;

  // At most 16 reads are outstanding, so the response queue never fills.
  /* verilator lint_off PINCONNECTEMPTY */
  idwt_fifo #(.WIDTH(36), .DEPTH(16)) u_responses (
    .clk(clk), .rst_n(rst_n),
    .push(a_rsp_valid), .push_data(a_rsp_rdata),
    .pop(rsp_pop), .head(rsp_head),
    .empty(rsp_empty), .full(), .count()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign deliver      = !tag_empty && (tag_head[2] || !rsp_empty);
  assign tag_pop      = deliver;
  assign rsp_pop      = deliver && !tag_head[2];
  assign deliver_word = tag_head[2] ? '0 : rsp_head;

  // A delivered word reaches its level's queue a cycle later. Its credit is
  // already taken, so the stage needs no room of its own.
  logic [2:0]  word_push;
  logic [35:0] word_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) word_push <= '0;
    else for (int g = 0; g < 3; g++) word_push[g] <= deliver && tag_head[1:0] == 2'(g);
  end

  always_ff @(posedge clk) word_data <= deliver_word;

  assign reads_done = gen_busy == '0 && tag_empty;

  // LEVEL ENGINES
  // Space in the word, LL and pixel FIFOs is reserved by credit counters, so
  // their full flags are left open. Level 3 never pops an LL sample.
  /* verilator lint_off PINCONNECTEMPTY */
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]   word_empty;
  logic [2:0]   word_pop;
  logic [35:0]  word_head [3];
  logic [2:0]   level_done;
  logic [2:0]   level_valid;
  logic [W-1:0] level_data [3];
  logic [2:0]   ll_pop;
  logic [W-1:0] ll_head [3];
  logic [2:0]   ll_empty;
  logic         pix_pop;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar g = 0; g < 3; g++) begin : g_level
    idwt_fifo #(.WIDTH(36), .DEPTH(WORD_DEPTH)) u_words (
      .clk(clk), .rst_n(rst_n),
      .push(word_push[g]), .push_data(word_data),
      .pop(word_pop[g]), .head(word_head[g]),
      .empty(word_empty[g]), .full(), .count()
    );

    logic [4:0] reserved;
    logic       credit;
    logic       popped;        // the engine's pop, counted a cycle late

    assign gen_credit[g] = credit;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) popped <= 1'b0;
      else        popped <= word_pop[g];
    end

    // Credit is registered from the next count, which keeps the arbiter loop short.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reserved <= '0;
        credit   <= 1'b1;
      end else if (start_copy[g]) begin
        reserved <= '0;
        credit   <= 1'b1;
      end else begin
        case ({gen_take[g], popped})
          2'b10: begin
            reserved <= reserved + 1'b1;
            credit   <= reserved != 5'(WORD_DEPTH - 1);
          end
          2'b01: begin
            reserved <= reserved - 1'b1;
            credit   <= 1'b1;
          end
          default: credit <= reserved != 5'(WORD_DEPTH);
        endcase
      end
    end

    idwt_level #(
      .SIZE_LOG2(5 + g),
      .LL_WORDS(g == 0),
      .W(W),
      .OUT_DEPTH(g == 2 ? PIX_DEPTH : LL_DEPTH)
    ) u_level (
      .clk(clk), .rst_n(rst_n),
      .start(start_copy[g]), .done(level_done[g]),
      .word_head(word_head[g]), .word_empty(word_empty[g]), .word_pop(word_pop[g]),
      .ll_head(ll_head[g]), .ll_empty(ll_empty[g]), .ll_pop(ll_pop[g]),
      .out_valid(level_valid[g]), .out_data(level_data[g]),
      .out_release(g == 2 ? pix_pop : ll_pop[g + 1])
    );
  end

  // Level 3 takes its LL from the word stream.
  assign ll_head[0]  = '0;
  assign ll_empty[0] = 1'b1;

  for (genvar g = 1; g < 3; g++) begin : g_ll
    idwt_fifo #(.WIDTH(W), .DEPTH(LL_DEPTH)) u_ll (
      .clk(clk), .rst_n(rst_n),
      .push(level_valid[g - 1]), .push_data(level_data[g - 1]),
      .pop(ll_pop[g]), .head(ll_head[g]),
      .empty(ll_empty[g]), .full(), .count()
    );
  end

  assign engines_done = &level_done;

  // PIXEL PACKING
  // Three pixels per word, 86 words per tile row, the last holding pixel 255
  // in bits 35 to 24.
  logic         pix_empty;
  logic [11:0]  pixel;
  logic [11:0]  clipped;
  logic [W-1:0] result;

  // DC offset and clip, ahead of the pixel queue. Inside -2048 to 2047 adding
  // 2048 only flips bit 11.
  assign result = level_data[2];

  always_comb begin
    logic low, high;
    low  = result[W-1] && !(&result[W-2:11]);
    high = !result[W-1] && (|result[W-2:11]);
    if (low)       clipped = 12'd0;
    else if (high) clipped = 12'hFFF;
    else           clipped = {~result[11], result[10:0]};
  end

  // The queue entry is reserved from the level's issue, so this extra stage
  // needs no room of its own.
  logic        clipped_valid;
  logic [11:0] clipped_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) clipped_valid <= 1'b0;
    else        clipped_valid <= level_valid[2];
  end

  always_ff @(posedge clk) clipped_q <= clipped;

  logic [1:0]   slot;
  logic [7:0]   column;
  logic [7:0]   pix_row;
  logic         rows_done;
  logic [23:0]  word_acc;
  logic         word_complete;    // the next pixel completes a word
  logic         write_credit;     // fewer than 16 words counted
  logic [20:0]  row_start;
  logic [20:0]  row_next;         // row_start + 516, a cycle behind it
  logic         column_end;       // column == 255
  logic [20:0]  word_addr;
  logic [4:0]   writes_out;
  logic         write_room;
  logic [20:0]  tile_origin;
  logic [20:0]  origin_offset;
  logic [20:0]  origin_front;
  logic [20:0]  origin_back;
  logic         write_space;
  logic         write_push;
  logic [56:0]  write_entry;

  idwt_fifo #(.WIDTH(12), .DEPTH(PIX_DEPTH)) u_pixels (
    .clk(clk), .rst_n(rst_n),
    .push(clipped_valid), .push_data(clipped_q),
    .pop(pix_pop), .head(pixel),
    .empty(pix_empty), .full(), .count()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Row stride 516 and tile step 86 written as shifts, so no multiplier is
  // inferred. Both buffer origins are registered while the tile waits for its
  // grant, because tile_x is set on entry to REQUEST and fb_select only with
  // the grant.
  always_comb begin
    logic [20:0] y;
    logic [20:0] x;
    y = 21'(tile_y);
    x = 21'(tile_x);
    origin_offset = (y << 17) + (y << 10) + (x << 6) + (x << 4) + (x << 2) + (x << 1);
  end

  always_ff @(posedge clk) begin
    origin_front <= 21'h060000 + origin_offset;
    origin_back  <= 21'h121800 + origin_offset;
    row_next     <= row_start + 21'd516;
  end

  assign tile_origin = fb_select ? origin_back : origin_front;

  assign write_room    = write_credit && write_space;
  assign pix_pop       = running && !pix_empty && !rows_done && (!word_complete || write_room);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot          <= '0;
      column        <= '0;
      pix_row       <= '0;
      rows_done     <= 1'b0;
      word_complete <= 1'b0;
      column_end    <= 1'b0;
      word_acc      <= '0;
      row_start   <= '0;
      word_addr   <= '0;
      write_push  <= 1'b0;
    end else if (start) begin
      slot          <= '0;
      column        <= '0;
      pix_row       <= '0;
      rows_done     <= 1'b0;
      row_start     <= tile_origin;
      word_addr     <= tile_origin;
      word_complete <= 1'b0;
      column_end    <= 1'b0;
    end else begin
      write_push <= 1'b0;

      if (pix_pop) begin
        column        <= column + 1'b1;
        column_end    <= column == 8'd254;
        word_complete <= word_complete ? column == 8'd254 : slot == 2'd1 || column == 8'd254;
        if (word_complete) begin
          write_push <= 1'b1;
          slot       <= '0;
          if (column_end) begin
            row_start <= row_next;
            word_addr <= row_next;
            pix_row   <= pix_row + 1'b1;
            if (pix_row == 8'd255) rows_done <= 1'b1;
          end else begin
            word_addr <= word_addr + 1'b1;
          end
        end else begin
          slot <= slot + 1'b1;
          if (slot == 2'd0) word_acc[23:12] <= pixel;
          else              word_acc[11:0]  <= pixel;
        end
      end
    end
  end

  // The entry is loaded in every cycle, so the wide load needs no enable from
  // the pop decision. The queue takes it only in the cycle after a pop that
  // completes a word, when it holds that word.
  always_ff @(posedge clk) begin
    write_entry[56:36] <= word_addr;
    case (slot)
      2'd0:    write_entry[35:0] <= {pixel, 24'd0};
      2'd1:    write_entry[35:0] <= {word_acc[23:12], pixel, 12'd0};
      default: write_entry[35:0] <= {word_acc[23:12], word_acc[11:0], pixel};
    endcase
  end

  // A word is counted from its entry into the queue to its response.
  logic write_pending;
  logic write_queue_space;

  idwt_skid #(.WIDTH(57)) u_write_queue (
    .clk(clk), .rst_n(rst_n),
    .push(write_push), .push_data(write_entry),
    .space(write_queue_space),
    .out_valid(b_req_valid), .out_ready(b_req_ready), .out_data({b_req_addr, b_req_wdata})
  );

  // A word still in the staging register holds back the next, so the queue never overfills.
  assign write_pending = write_push;
  assign write_space   = write_queue_space && !write_pending;

  assign b_req_write   = 1'b1;
  assign b_req_byte_en = 4'hF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writes_out   <= '0;
      write_credit <= 1'b1;
    end else begin
      case ({write_push, b_rsp_valid})
        2'b10: begin
          writes_out   <= writes_out + 1'b1;
          write_credit <= writes_out < 5'd15;
        end
        2'b01: begin
          writes_out   <= writes_out - 1'b1;
          write_credit <= 1'b1;
        end
        default: write_credit <= writes_out < 5'd16;
      endcase
    end
  end

  assign writes_done = rows_done && !write_push && writes_out == '0;

  // BUFFER RETURN
  // The buffer goes back as soon as every coefficient has been delivered,
  // while the last rows may still be written.
  // The return FIFO is placed towards the decoder array, so ret_valid
  // leaves a flip-flop. It rises a cycle after the buffer is free to go.
  logic return_sent;
  logic return_wanted;

  assign return_wanted = (state == RUN && started && reads_done && !return_sent) || state == RETURN;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_sent <= 1'b0;
      ret_valid   <= 1'b0;
    end else begin
      if (start)                       return_sent <= 1'b0;
      else if (ret_valid && ret_ready) return_sent <= 1'b1;
      ret_valid <= return_wanted && !(ret_valid && ret_ready);
    end
  end

  assign ret_buffer = buffer;
  assign returned   = return_sent;

`ifndef SYNTHESIS
  // SIMULATION CHECKS
  // Flags kept in step with their counters, and the registered tile origin,
  // which is taken a cycle after tile_x and fb_select settle.
  logic [20:0] origin_now;

  assign origin_now = (fb_select ? 21'h121800 : 21'h060000) + origin_offset;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (checks_armed) begin
      if (start && tile_origin != origin_now) $fatal(1, "idwt53: registered tile origin is stale");
      if (column_end != (column == 8'd255)) $fatal(1, "idwt53: column_end out of step");
      if (running != (state == RUN)) $fatal(1, "idwt53: running out of step");
      if (pix_pop && word_complete && column_end && row_next != row_start + 21'd516)
        $fatal(1, "idwt53: row_next is stale");
    end
  end
`endif

endmodule
