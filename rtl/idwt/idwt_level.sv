// One level of the reversible 5/3 synthesis, computed row by row with line buffers.
module idwt_level #(
  parameter  int SIZE_LOG2 = 7,      // subband size, 128 at level 1
  parameter  bit LL_WORDS  = 1'b0,   // LL arrives interleaved in the word stream
  parameter  int W         = 23,
  parameter  int OUT_DEPTH = 16,
  localparam int M         = 1 << SIZE_LOG2,
  localparam int WO        = 2 * M,
  localparam int JW        = SIZE_LOG2 + 1,
  localparam int OCW       = $clog2(OUT_DEPTH + 1)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         done,

  input  logic [35:0]  word_head,
  input  logic         word_empty,
  output logic         word_pop,

  input  logic [W-1:0] ll_head,
  input  logic         ll_empty,
  output logic         ll_pop,

  output logic         out_valid,
  output logic [W-1:0] out_data,
  input  logic         out_release
);

  typedef logic signed [W-1:0] sample_t;
  typedef logic signed [W:0]   wide_t;

  function automatic sample_t from_sign_magnitude(logic [17:0] value);
    sample_t magnitude;
    magnitude = sample_t'(value[16:0]);
    return value[17] ? -magnitude : magnitude;
  endfunction

  // UNPACKER
  // Turns subband words into (low, high) input pairs for the row transform,
  // in the order L(0), H(0), L(1), H(1) and so on.
  localparam int WPR = M / 2;

  logic [1:0]           unpack_phase;  // 0 take A, 1 take B, 2 even pair, 3 odd pair
  logic                 unpack_high;   // H pass when set
  logic [SIZE_LOG2-1:0] unpack_row;
  logic [SIZE_LOG2-2:0] unpack_word;
  logic                 unpack_busy;
  logic [35:0]          word_a;
  logic [17:0]          odd_b;         // odd half of word B
  logic                 two_words;
  logic                 unpack_room;   // the pair queue can take one more
  logic                 pair_make;
  logic                 word_done;
  logic                 last_word;
  logic                 next_high;
  logic                 next_two_words;
  logic                 stage_valid;
  logic [3*W-1:0]       stage_pair;
  logic                 pair_pop;
  logic [3*W-1:0]       pair_head;
  logic                 pair_empty;

  assign two_words   = LL_WORDS || unpack_high;
  logic [2:0] pairs_held;        // in the staging register and the queue
  logic       tile_end;          // the current word is the tile's last
  logic       final_row;

  assign next_high   = last_word ? !unpack_high : unpack_high;
  assign next_two_words = LL_WORDS || next_high;

  // The phase is 0 whenever the unpacker is idle, so a pair needs no busy term.
  assign pair_make = unpack_phase[1] && unpack_room && (two_words || !ll_empty);
  assign ll_pop    = pair_make && !two_words;
  assign word_pop  = !word_empty && (unpack_busy && !unpack_phase[1]
                                  || pair_make && unpack_phase[0] && !tile_end);

  assign word_done = pair_make && unpack_phase == 2'd3;

  // Pair values: low, high and high + 2, the last for the rounding offset.
  logic [17:0] high_code;
  logic [17:0] low_code;
  sample_t     high_magnitude;
  sample_t     high_value;
  sample_t     high_plus_two;

  // The halves for the next pair are picked into high_code and low_code as
  // the words arrive, so the sign conversion starts from flip-flops.
  assign high_magnitude = sample_t'(high_code[16:0]);
  assign high_value     = high_code[17] ? -high_magnitude : high_magnitude;
  assign high_plus_two  = high_code[17] ? sample_t'(2) - high_magnitude : high_magnitude + sample_t'(2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stage_valid <= 1'b0;
    else        stage_valid <= pair_make;
  end

  // Room, last word and final row are flags in registers, kept in step with
  // the counters they stand for.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs_held  <= '0;
      unpack_room <= 1'b1;
    end else begin
      case ({pair_make, pair_pop})
        2'b10: begin
          pairs_held  <= pairs_held + 1'b1;
          unpack_room <= pairs_held != 3'd3;
        end
        2'b01: begin
          pairs_held  <= pairs_held - 1'b1;
          unpack_room <= 1'b1;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pair_make)
      stage_pair <= {two_words ? from_sign_magnitude(low_code) : sample_t'(ll_head), high_value, high_plus_two};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpack_phase <= '0;
      unpack_high  <= 1'b0;
      unpack_row   <= '0;
      unpack_word  <= '0;
      unpack_busy  <= 1'b0;
      word_a       <= '0;
      odd_b        <= '0;
      high_code    <= '0;
      low_code     <= '0;
      last_word    <= 1'b0;
      final_row    <= 1'b0;
      tile_end     <= 1'b0;
    end else if (start) begin
      unpack_phase <= '0;
      unpack_high  <= 1'b0;
      unpack_row   <= '0;
      unpack_word  <= '0;
      unpack_busy  <= 1'b1;
      last_word    <= 1'b0;
      final_row    <= 1'b0;
      tile_end     <= 1'b0;
    end else begin
      // A word register follows the queue head in every cycle of the phase
      // that waits for it, so it holds the right word at the pop without
      // depending on it.
      if (unpack_phase == 2'd0 || unpack_phase == 2'd3) word_a <= word_head;
      if (unpack_phase == 2'd1) begin
        odd_b     <= word_head[17:0];
        high_code <= word_head[35:18];
        low_code  <= word_a[35:18];
      end
      if (unpack_phase == 2'd0 || (unpack_phase == 2'd3 && word_pop)) high_code <= word_head[35:18];

      if (pair_make && unpack_phase == 2'd2) begin
        high_code <= two_words ? odd_b : word_a[17:0];
        low_code  <= word_a[17:0];
      end

      case (unpack_phase)
        2'd0: if (word_pop) unpack_phase <= two_words ? 2'd1 : 2'd2;
        2'd1: if (word_pop) unpack_phase <= 2'd2;
        2'd2: if (pair_make) unpack_phase <= 2'd3;
        default: if (pair_make) begin
          if (word_pop) unpack_phase <= next_two_words ? 2'd1 : 2'd2;
          else          unpack_phase <= 2'd0;
        end
      endcase

      if (word_done) begin
        unpack_word <= unpack_word + 1'b1;
        last_word   <= unpack_word == (SIZE_LOG2 - 1)'(WPR - 2);
        tile_end    <= unpack_word == (SIZE_LOG2 - 1)'(WPR - 2) && unpack_high && final_row;
        if (last_word) begin
          unpack_high <= !unpack_high;
          if (unpack_high) begin
            unpack_row <= unpack_row + 1'b1;
            final_row  <= unpack_row == SIZE_LOG2'(M - 2);
            if (final_row) unpack_busy <= 1'b0;
          end
        end
      end
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  idwt_fifo #(.WIDTH(3 * W), .DEPTH(4)) u_pairs (
    .clk(clk), .rst_n(rst_n),
    .push(stage_valid), .push_data(stage_pair),
    .pop(pair_pop), .head(pair_head),
    .empty(pair_empty), .full(), .count()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // BEAT SEQUENCER
  // One beat is one output column of the vertical step. Every even beat also
  // fetches one input pair for the row transform, one step ahead, and the
  // first two beats of a tile only fetch. Passes L(n) and H(n) alternate for
  // n = 0 to M-1, then two tail passes emit the last two rows.
  localparam int PW = SIZE_LOG2 + 2;

  logic                 active;
  logic                 fetch_beat;    // even beat
  logic                 lead;          // the two fetch-only beats
  logic                 lead_second;
  logic [PW-1:0]        fetch_pass;
  logic [SIZE_LOG2-1:0] fetch_step;
  logic [PW-1:0]        beat_pass;
  logic [JW-1:0]        beat_column;
  logic                 fetch_input;   // fetch_pass < 2M
  logic                 beat_emits;    // beat_pass >= 2 and past the lead
  logic                 out_full;
  logic                 issue;
  logic [OCW-1:0]       reserved;

  logic need_pair;     // fetch_beat && fetch_input

  // The issue condition is one LUT of register outputs. out_full can only be
  // set while beat_emits is, so it stands for both.
  assign issue    = active && !(need_pair && pair_empty) && !out_full;
  assign pair_pop = issue && need_pair;

  // The wrap tests are flags set one count ahead, so the counters need no
  // comparison after issue.
  logic step_wrap;     // fetch_step == M - 1
  logic pass_end;      // fetch_pass == 2M - 1
  logic column_wrap;   // beat_column == WO - 1
  logic pass_one;      // beat_pass == 1
  logic pass_last;     // beat_pass == 2M + 1

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      fetch_beat  <= 1'b1;
      need_pair   <= 1'b0;
      lead        <= 1'b1;
      lead_second <= 1'b0;
      fetch_pass  <= '0;
      fetch_step  <= '0;
      fetch_input <= 1'b0;
      beat_pass   <= '0;
      beat_column <= '0;
      beat_emits  <= 1'b0;
      step_wrap   <= 1'b0;
      pass_end    <= 1'b0;
      column_wrap <= 1'b0;
      pass_one    <= 1'b0;
      pass_last   <= 1'b0;
    end else if (start) begin
      active      <= 1'b1;
      fetch_beat  <= 1'b1;
      need_pair   <= 1'b1;
      lead        <= 1'b1;
      lead_second <= 1'b0;
      fetch_pass  <= '0;
      fetch_step  <= '0;
      fetch_input <= 1'b1;
      beat_pass   <= '0;
      beat_column <= '0;
      beat_emits  <= 1'b0;
      step_wrap   <= 1'b0;
      pass_end    <= 1'b0;
      column_wrap <= 1'b0;
      pass_one    <= 1'b0;
      pass_last   <= 1'b0;
    end else if (issue) begin
      fetch_beat <= !fetch_beat;
      need_pair  <= !fetch_beat && fetch_input;

      if (fetch_beat) begin
        fetch_step <= fetch_step + 1'b1;
        step_wrap  <= fetch_step == SIZE_LOG2'(M - 2);
        if (step_wrap) begin
          fetch_pass <= fetch_pass + 1'b1;
          pass_end   <= fetch_pass == PW'(2 * M - 2);
          if (pass_end) fetch_input <= 1'b0;
        end
      end

      if (lead) begin
        lead_second <= 1'b1;
        if (lead_second) lead <= 1'b0;
      end else begin
        beat_column <= beat_column + 1'b1;
        column_wrap <= beat_column == JW'(WO - 2);
        if (column_wrap) begin
          beat_pass <= beat_pass + 1'b1;
          pass_one  <= beat_pass == '0;
          pass_last <= beat_pass == PW'(2 * M);
          if (pass_one)  beat_emits <= 1'b1;
          if (pass_last) active     <= 1'b0;
        end
      end
    end
  end

  // A release counts one cycle late, which only delays a credit and keeps
  // the consumer's pop off this engine's issue path.
  logic release_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) release_late <= 1'b0;
    else        release_late <= out_release;
  end

  logic out_near;      // reserved == OUT_DEPTH - 1

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      out_full <= 1'b0;
      out_near <= 1'b0;
    end else if (start) begin
      reserved <= '0;
      out_full <= 1'b0;
      out_near <= 1'b0;
    end else begin
      case ({issue && beat_emits, release_late})
        2'b10: begin
          reserved <= reserved + 1'b1;
          out_full <= out_near;
          out_near <= reserved == OCW'(OUT_DEPTH - 2);
        end
        2'b01: begin
          reserved <= reserved - 1'b1;
          out_full <= 1'b0;
          out_near <= out_full;
        end
        default: ;
      endcase
    end
  end

  // ROW TRANSFORM
  // Step k takes L(k) and H(k), computes the even sample
  // X(2k) = L(k) - ((H(k-1) + H(k) + 2) >> 2) and then emits the pair of
  // step k-1. Symmetric extension makes H(-1) = H(0) and X(2M) = X(2M-2).
  logic          h1_valid, h2_valid, h3_valid, h4_valid;
  sample_t       h1_low, h1_high, h1_high_p2;
  sample_t       high_prev_p2, h2_high_prev_p2, h3_high_prev_p2, h4_high_prev_p2;
  sample_t       h4_even_p2;
  sample_t       pair_even_p2, pair_odd_p2;
  logic          h1_first, h2_first, h3_first;
  sample_t       high_prev;
  wide_t         h2_sum;
  sample_t       h2_low, h2_high_prev, h3_high_prev, h4_high_prev;
  sample_t       h3_even;
  sample_t       even_prev;
  wide_t         h4_sum;
  sample_t       h4_even;
  sample_t       pair_even, pair_odd;
  sample_t       high_side;

  sample_t even_next;

  assign high_side = h1_first ? h1_high : high_prev;
  assign even_next = h3_first ? even_prev : h3_even;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h1_valid <= 1'b0;
      h2_valid <= 1'b0;
      h3_valid <= 1'b0;
      h4_valid <= 1'b0;
    end else begin
      h1_valid <= issue && fetch_beat;
      h2_valid <= h1_valid;
      h3_valid <= h2_valid;
      h4_valid <= h3_valid;
    end
  end

  always_ff @(posedge clk) begin
    // Loaded every cycle, so issue does not fan out to them. They matter
    // only in the cycle after a fetch.
    h1_low     <= fetch_input ? sample_t'(pair_head[3*W-1:2*W]) : '0;
    h1_high    <= fetch_input ? sample_t'(pair_head[2*W-1:W])   : '0;
    h1_high_p2 <= fetch_input ? sample_t'(pair_head[W-1:0])     : sample_t'(2);
    h1_first   <= fetch_step == '0;

    if (h1_valid) begin
      h2_sum          <= wide_t'(high_side) + wide_t'(h1_high_p2);
      h2_low          <= h1_low;
      h2_high_prev    <= high_prev;
      h2_high_prev_p2 <= high_prev_p2;
      h2_first        <= h1_first;
      high_prev       <= h1_high;
      high_prev_p2    <= h1_high_p2;
    end

    if (h2_valid) begin
      h3_even         <= h2_low - sample_t'(h2_sum >>> 2);
      h3_high_prev    <= h2_high_prev;
      h3_high_prev_p2 <= h2_high_prev_p2;
      h3_first        <= h2_first;
    end

    if (h3_valid) begin
      h4_sum          <= wide_t'(even_prev) + wide_t'(even_next);
      h4_even         <= even_prev;
      h4_even_p2      <= even_prev + sample_t'(2);
      h4_high_prev    <= h3_high_prev;
      h4_high_prev_p2 <= h3_high_prev_p2;
      even_prev       <= h3_even;
    end

    if (h4_valid) begin
      pair_even    <= h4_even;
      pair_odd     <= h4_high_prev + sample_t'(h4_sum >>> 1);
      pair_even_p2 <= h4_even_p2;
      pair_odd_p2  <= h4_high_prev_p2 + sample_t'(h4_sum >>> 1);
    end
  end

  // COLUMN TRANSFORM
  // Beat control follows the row transform by five cycles. The line buffers
  // are read two cycles ahead of use (block RAM output register).
  typedef enum logic [1:0] {PASS_LOW, PASS_HIGH, PASS_TAIL_EVEN, PASS_TAIL_ODD} pass_t;

  localparam int CD = 8;

  logic [CD-1:0] c_valid;
  logic [CD-1:0] c_emit;
  pass_t         c_kind  [CD];
  logic          c_row0  [CD];
  logic [JW-1:0] c_col   [CD];
  pass_t         beat_kind;

  always_comb begin
    if (beat_pass == PW'(2 * M))          beat_kind = PASS_TAIL_EVEN;
    else if (beat_pass == PW'(2 * M + 1)) beat_kind = PASS_TAIL_ODD;
    else if (beat_pass[0])                beat_kind = PASS_HIGH;
    else                                  beat_kind = PASS_LOW;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= '0;
      c_emit  <= '0;
    end else begin
      c_valid <= {c_valid[CD-2:0], issue && !lead};
      c_emit  <= {c_emit[CD-2:0], issue && beat_emits};
    end
  end

  always_ff @(posedge clk) begin
    c_kind[0] <= beat_kind;
    c_row0[0] <= beat_pass[PW-1:1] == '0;
    c_col[0]  <= beat_column;
    for (int i = 1; i < CD; i++) begin
      c_kind[i] <= c_kind[i-1];
      c_row0[i] <= c_row0[i-1];
      c_col[i]  <= c_col[i-1];
    end
  end

  // Stage V0 is c_*[4], V1 is [5], V2 is [6] and V3 is [7].
  sample_t low_line, high_line, even_line;
  sample_t v0_in;
  sample_t v1_in, v1_low, v1_high, v1_even;
  wide_t   v1_sum;
  sample_t v2_in, v2_high, v2_even, v2_new;
  wide_t   v3_sum;
  sample_t v3_high, v3_even;
  sample_t result;
  logic    low_write, side_write;

  sample_t v0_side;
  sample_t v0_in_p2;
  sample_t v2_partner;

  assign v0_in      = c_col[4][0] ? pair_odd : pair_even;
  assign v0_in_p2   = c_col[4][0] ? pair_odd_p2 : pair_even_p2;
  assign v0_side    = c_row0[4] ? v0_in : high_line;
  assign v2_partner = c_kind[6] == PASS_TAIL_ODD ? v2_even : v2_new;
  assign low_write  = c_valid[4] && c_kind[4] == PASS_LOW;
  assign side_write = c_valid[6] && c_kind[6] == PASS_HIGH;

  line_ram #(.WIDTH(W), .DEPTH(WO)) u_low_line (
    .clk(clk), .wr_en(low_write), .wr_addr(c_col[4]), .wr_data(v0_in),
    .rd_addr(c_col[2]), .rd_data(low_line)
  );

  // The H line is read a cycle earlier and registered once more, because it
  // feeds the V0 adder directly. Its writes land a pass ahead of any read.
  sample_t high_line_ram;

  line_ram #(.WIDTH(W), .DEPTH(WO)) u_high_line (
    .clk(clk), .wr_en(side_write), .wr_addr(c_col[6]), .wr_data(v2_in),
    .rd_addr(c_col[1]), .rd_data(high_line_ram)
  );

  always_ff @(posedge clk) high_line <= high_line_ram;

  line_ram #(.WIDTH(W), .DEPTH(WO)) u_even_line (
    .clk(clk), .wr_en(side_write), .wr_addr(c_col[6]), .wr_data(v2_new),
    .rd_addr(c_col[2]), .rd_data(even_line)
  );

  always_ff @(posedge clk) begin
    // V0
    v1_in   <= v0_in;
    v1_low  <= low_line;
    v1_high <= high_line;
    v1_even <= even_line;
    v1_sum  <= wide_t'(v0_side) + wide_t'(v0_in_p2);

    // V1
    v2_in   <= v1_in;
    v2_high <= v1_high;
    v2_even <= v1_even;
    v2_new  <= v1_low - sample_t'(v1_sum >>> 2);

    // V2
    v3_high <= v2_high;
    v3_even <= v2_even;
    v3_sum  <= wide_t'(v2_even) + wide_t'(v2_partner);

    // V3
    if (c_kind[7] == PASS_LOW || c_kind[7] == PASS_TAIL_EVEN) result <= v3_even;
    else                                                       result <= v3_high + sample_t'(v3_sum >>> 1);
  end

  logic result_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) result_valid <= 1'b0;
    else        result_valid <= c_emit[CD-1];
  end

  assign out_valid = result_valid;
  assign out_data  = result;
  assign done      = !active && c_valid == '0 && !result_valid;

`ifndef SYNTHESIS
  // SIMULATION CHECKS
  // The issue and pair decisions leave out terms that these rules make redundant.
  // Registers hold random values until the first reset, so the checks wait
  // for it.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      if (out_full && !beat_emits) $fatal(1, "idwt_level: out_full set while beat_emits is low");
      if (!unpack_busy && unpack_phase != 2'd0) $fatal(1, "idwt_level: idle unpacker in phase %0d", unpack_phase);
      if (need_pair != (fetch_beat && fetch_input)) $fatal(1, "idwt_level: need_pair out of step");
      if (out_near != (reserved == OCW'(OUT_DEPTH - 1))) $fatal(1, "idwt_level: out_near out of step");
    end
  end
`endif

endmodule
