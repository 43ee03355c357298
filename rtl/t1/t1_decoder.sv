// Tier-1 decoder of one code-block at a time, with pass checks, rollback and readout to SRAM A.
module t1_decoder
  import t1_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // JOB AND RESULT
  input  logic        job_valid,
  output logic        job_ready,
  input  logic [18:0] job_record,
  input  logic [1:0]  job_band,
  input  logic [2:0]  job_size_log2,
  input  logic [4:0]  job_planes,
  input  logic [18:0] job_out_addr,
  input  logic [6:0]  job_out_stride,

  output logic        done_valid,
  input  logic        done_ready,
  output logic        done_rolled_back,
  output logic [5:0]  done_passes,
  output logic [19:0] done_cycles,

  // SRAM A, RECORD AND COEFFICIENTS
  output logic        a_req_valid,
  input  logic        a_req_ready,
  output logic        a_req_write,
  output logic [18:0] a_req_addr,
  output logic [35:0] a_req_wdata,
  output logic [3:0]  a_req_byte_en,
  input  logic        a_rsp_valid,
  input  logic [35:0] a_rsp_rdata,

  // SRAM B, RING
  output logic        b_req_valid,
  input  logic        b_req_ready,
  output logic        b_req_write,
  output logic [20:0] b_req_addr,
  output logic [35:0] b_req_wdata,
  output logic [3:0]  b_req_byte_en,
  input  logic        b_rsp_valid,
  input  logic [35:0] b_rsp_rdata,

  output logic        parity_error     // one ring word popped with a lane failing parity
);

  localparam int SETUP_CYCLES = 40;
  localparam int FIFO_DEPTH   = 8;

  typedef enum logic [3:0] {
    S_CLEAR, S_IDLE, S_SETUP, S_PASS, S_SKIP, S_LOAD, S_LOOP, S_DRAIN, S_SEG, S_CHECK,
    S_READ, S_FLUSH, S_DONE
  } state_t;

  state_t state_q;

  // JOB
  logic [18:0] record_q;
  logic        band_hl_q;
  logic        band_hh_q;
  logic        small_q;          // 32 x 32 block
  logic [6:0]  stride_q;
  logic [19:0] cycles_q;
  logic [5:0]  setup_count_q;

  // RECORD
  logic [4:0]  rsp_words_q;      // record words received
  logic [4:0]  req_words_q;      // record words requested
  logic [4:0]  first_plane_q;
  logic [15:0] first_bit_q;      // first_plane_q, one-hot
  logic [5:0]  passes_left_q;    // passes of the limit not yet in total_bytes_q
  logic [21:0] total_bytes_q;
  logic        total_valid_q;
  logic [4:0]  planes_q;

  // PASS
  logic [5:0]  pass_q;
  logic [1:0]  ptype_q;
  logic        raw_q;
  logic [15:0] plane_bit_q;      // the current plane, one-hot
  logic [15:0] seg_length_q;
  logic [15:0] skip_q;
  logic        skip_more_q;      // skip_q is not zero
  logic [5:0]  kept_q;
  logic        failed_q;
  logic        failed_decoded_q;
  logic [1:0]  failed_type_q;
  logic [1:0]  last_type_q;
  logic [15:0] last_bit_q;       // plane of the last kept pass, one-hot
  logic [3:0]  seg_bits_q;
  logic [2:0]  seg_count_q;
  logic [2:0]  wait_q;
  logic [1:0]  load_count_q;

  // Readout terms, settled before the first word
  logic        coef_none_q;
  logic        coef_kill_fresh_q;
  logic        coef_kill_unvisited_q;
  logic        coef_after_sig_q;  // the last kept pass is a significance pass

  // Pass entry from the table, even passes in the high half
  logic [35:0] entry_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] entry_field;      // bit 16 is reserved in the record
  /* verilator lint_on UNUSEDSIGNAL */
  logic        entry_ready;

  // Pass table, record words 1 to 20
  // The read is registered, so during the check the table is already
  // addressed by the next pass. The setup waits for every record word, so an
  // entry is ready once its address has been read.
  logic       table_we;
  logic [4:0] table_raddr;
  logic [4:0] table_raddr_q;
  logic       table_ok_q;        // the last read was of the table

  assign table_we    = a_rsp_valid && rsp_words_q != 0 && rsp_words_q < 5'd21;
  assign table_raddr = state_q == S_CHECK ? 5'((pass_q + 6'd1) >> 1) : 5'(pass_q >> 1);

  // The upper half of this memory holds the low magnitude bits in flight
  // while a pass is decoded, since the table is neither written nor read then.
  logic        shared_we;
  logic [5:0]  shared_waddr;
  logic [35:0] shared_wdata;
  logic [5:0]  shared_raddr;

  t1_ram #(.WIDTH(36), .DEPTH(64)) u_passes (
    .clk     (clk),
    .wr_en   (shared_we),
    .wr_addr (shared_waddr),
    .wr_data (shared_wdata),
    .rd_addr (shared_raddr),
    .rd_data (entry_word)
  );

  assign entry_field = pass_q[0] ? entry_word[17:0] : entry_word[35:18];
  assign entry_ready = table_ok_q && table_raddr_q == 5'(pass_q >> 1);

  // CORE SIGNALS
  logic        stream_seg_start;
  logic        stream_pop;
  logic        stream_consume_raw;
  logic [3:0]  stream_consume_mq;
  logic [15:0] stream_bits;
  logic        stream_carry;
  logic [3:0]  stream_carry_at;
  logic        stream_fill_decode;
  logic        stream_fill_any;
  logic [15:0] stream_left;
  logic        stream_check_ready;
  logic        stream_mq_ok;
  logic        stream_raw_ok;
  logic        stream_erased;

  logic        fetch_valid;
  logic [7:0]  fetch_byte;
  logic        fetch_erased;
  logic        fetch_marker;
  logic        fetch_pop;
  logic        fetch_idle;
  logic        fetch_start;
  logic        fetch_stop;

  logic        mq_block_start;
  logic        mq_init;
  logic        mq_lookup;
  logic [4:0]  mq_lookup_ctx;
  logic        mq_decode;
  logic        mq_bit;
  logic [3:0]  mq_consumed;
  logic [15:0] mq_c_high;

  // READOUT
  logic [4:0]  rd_stripe_q;
  logic [5:0]  rd_col_q;         // even column of the next pair
  logic [18:0] rd_base_q;        // word of the stripe's first row
  logic        rd_odd_q;         // the odd column is read this cycle
  logic        tag_even_q;
  logic        tag_odd_q;
  logic [9:0]  tag_addr_q;
  logic [18:0] tag_word_q;
  sample_t     even_q [4];
  sample_t     odd_q [4];
  logic        pair_valid_q;
  logic [18:0] pair_word_q;
  sample_t     stage_even_q [4];
  sample_t     stage_odd_q [4];
  logic [2:0]  stage_count_q;
  logic [18:0] stage_addr_q;
  logic [4:0]  outstanding_a_q;
  logic        a_issue;
  logic        stage_load;
  logic        rd_even;

  // SAMPLE STATE MEMORIES
  logic        ram_we;
  logic [9:0]  ram_waddr;
  sample_t     ram_wdata [4];
  logic [9:0]  ram_raddr;
  sample_t     ram_rdata [4];
  sample_t     read_0;           // ram_rdata by row, for field selects
  sample_t     read_1;
  sample_t     read_2;
  sample_t     read_3;
  logic [1:0]  dup_wdata;
  logic [9:0]  dup_raddr;
  logic [1:0]  dup_rdata;

  for (genvar row = 0; row < 4; row++) begin : g_rows
    t1_ram #(.WIDTH(18), .DEPTH(1024)) u_row (
      .clk     (clk),
      .wr_en   (ram_we),
      .wr_addr (ram_waddr),
      .wr_data (ram_wdata[row]),
      .rd_addr (ram_raddr),
      .rd_data (ram_rdata[row])
    );
  end

  assign read_0 = ram_rdata[0];
  assign read_1 = ram_rdata[1];
  assign read_2 = ram_rdata[2];
  assign read_3 = ram_rdata[3];

  // Row 0 of every stripe column again, read as the stripe below.
  t1_ram #(.WIDTH(2), .DEPTH(1024)) u_below (
    .clk     (clk),
    .wr_en   (ram_we),
    .wr_addr (ram_waddr),
    .wr_data (dup_wdata),
    .rd_addr (dup_raddr),
    .rd_data (dup_rdata)
  );

  // Row 3 of the stripe above, per column pair
  // A pair is written when its odd column leaves, with the even column still
  // in the left place, so each entry is written whole.
  logic [3:0]  above_line [32];
  logic        above_we;
  logic [4:0]  above_waddr;
  logic [3:0]  above_wdata;
  logic [3:0]  above_pair;

  always_ff @(posedge clk) begin
    if (above_we) above_line[above_waddr] <= above_wdata;
  end

  // MAGNITUDES IN FLIGHT
  // The window carries only flags, and each column's magnitudes wait here
  // from its read to its write-back, where the plane bit is added. The low
  // 36 bits go to the pass table memory, whose registered read is addressed
  // one cycle ahead, and the rest to LUT RAM.
  logic [19:0] mag_fifo [16];
  logic [3:0]  mag_wr_q;
  logic [3:0]  mag_rd_q;
  logic [3:0]  mag_rd_next_q;    // mag_rd_q + 1
  logic [3:0][13:0] retire_mag;
  logic [55:0] fetched_mag;
  logic        mag_push;
  logic        mag_phase;

  assign fetched_mag = {read_3.mag, read_2.mag, read_1.mag, read_0.mag};
  assign retire_mag = {mag_fifo[mag_rd_q], entry_word};

  always_ff @(posedge clk) begin
    if (mag_push) mag_fifo[mag_wr_q] <= fetched_mag[55:36];
  end

  // COLUMN FETCH
  // Each stripe is fetched as a separator followed by its columns, and the
  // pass ends with a separator and an end marker.
  logic        gen_active_q;
  logic [4:0]  gen_stripe_q;
  logic [6:0]  gen_col_q;        // 0 is the separator, column c is c + 1
  logic        gen_last_q;
  logic        pend_q;
  logic        pend_real_q;
  logic        pend_last_q;
  logic [5:0]  pend_col_q;
  logic        pend_has_above_q;
  logic        pend_has_below_q;
  logic        gen_step;
  logic        gen_end;          // the separator at gen_stripe_q ends the pass
  logic [4:0]  stripes;
  logic [6:0]  width;

  // COLUMN FIFO
  // The head of the queue sits in its own register, because the window and
  // the scan two columns ahead read it early in the cycle. A queued separator
  // is coded as a negative neighbour without significance, which a real
  // column never has, so six LUT RAMs hold an entry.
  typedef struct packed {
    logic [3:0] sig;
    logic [3:0] neg;
    logic [3:0] visit;
    logic [3:0] fresh;
    logic [3:0] refined;
    logic       up_sig;
    logic       up_neg;              // or a separator
    logic       down_sig;
    logic       down_neg;            // or the end marker, on a separator
  } queued_t;

  queued_t     col_fifo [FIFO_DEPTH];
  queued_t     fifo_word;
  logic [2:0]  fifo_wr_q;
  logic [2:0]  fifo_rd_q;
  logic [3:0]  fifo_count_q;     // entries behind the head
  logic        fifo_push;
  column_t     fifo_in;
  logic        fifo_pop;
  column_t     head_q;
  logic        head_valid_q;
  column_t     col_h;
  logic        h_valid;
  logic        head_load;
  logic        head_from_push;

  // Past the end marker the window fills with further end markers, which the
  // head register holds whenever it is empty.
  column_t     end_marker;

  always_comb begin
    end_marker = '0;
    end_marker.outside = 1'b1;
    end_marker.last = 1'b1;
    col_h = head_q;
    head_load = !head_valid_q || fifo_pop;
    head_from_push = head_load && fifo_count_q == 0 && fifo_push;
  end

  assign h_valid = head_valid_q || (!gen_active_q && !pend_q && fifo_count_q == 0);

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic queued_t enqueue(column_t c);
    queued_t w;
    w.sig      = c.sig;
    w.neg      = c.neg;
    w.visit    = c.visit;
    w.fresh    = c.fresh;
    w.refined  = c.refined;
    w.up_sig   = c.up_sig;
    w.up_neg   = c.up_neg | c.outside;
    w.down_sig = c.down_sig;
    w.down_neg = c.down_neg | c.last;
    return w;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic column_t dequeue(queued_t w);
    column_t c;
    c          = '0;
    c.sig      = w.sig;
    c.neg      = w.neg;
    c.visit    = w.visit;
    c.fresh    = w.fresh;
    c.refined  = w.refined;
    c.up_sig   = w.up_sig;
    c.up_neg   = w.up_neg & w.up_sig;
    c.down_sig = w.down_sig;
    c.down_neg = w.down_neg & w.down_sig;
    c.outside  = w.up_neg & ~w.up_sig;
    c.last     = w.up_neg & ~w.up_sig & w.down_neg;
    return c;
  endfunction

  always_ff @(posedge clk) begin
    if (fifo_push && !head_from_push) col_fifo[fifo_wr_q] <= enqueue(fifo_in);
  end

  assign fifo_word = col_fifo[fifo_rd_q];

  assign stripes = small_q ? 5'd8 : 5'd16;
  assign width   = small_q ? 7'd32 : 7'd64;
  // CLEANUP END
  // The refinement pass finds the run of stripes at the bottom of the block
  // in which every sample is significant or visited. The cleanup pass after
  // it has nothing to code there, so it ends at the first of them.
  logic [4:0]  clean_end_q;
  logic [4:0]  clean_run_q;      // first stripe of the done run so far
  logic        stripe_done_q;

  assign gen_end = gen_stripe_q == (ptype_q == PASS_CLEAN ? clean_end_q : stripes);

  assign gen_step = gen_active_q &&
                    (fifo_count_q + 4'(pend_q) + 4'(head_valid_q) < 4'(FIFO_DEPTH - 1));

  always_comb begin
    if (state_q == S_READ) ram_raddr = {rd_stripe_q[3:0], rd_col_q[5:1], rd_odd_q};
    else ram_raddr = {gen_stripe_q[3:0], 6'(gen_col_q - 7'd1)};
    dup_raddr = {4'(gen_stripe_q + 5'd1), 6'(gen_col_q - 7'd1)};
  end

  // A significant sample that is not fresh is never visited, so its visit bit
  // in memory holds the refinement state instead.
  logic [3:0] known_hi;

  assign known_hi = {read_3.sig, read_2.sig, read_1.sig, read_0.sig} &
                    ~{read_3.fresh, read_2.fresh, read_1.fresh, read_0.fresh} &
                    {read_3.visit, read_2.visit, read_1.visit, read_0.visit};

  assign above_pair = above_line[pend_col_q[5:1]];

  always_comb begin
    fifo_in = '0;
    fifo_in.outside = ~pend_real_q;
    fifo_in.last = pend_last_q;
    if (pend_real_q) begin
      fifo_in.sig = {read_3.sig, read_2.sig, read_1.sig, read_0.sig};
      fifo_in.neg = {read_3.neg, read_2.neg, read_1.neg, read_0.neg};
      fifo_in.refined = known_hi;
      fifo_in.visit = {read_3.visit, read_2.visit, read_1.visit, read_0.visit} & ~known_hi &
                      {4{ptype_q != PASS_SIG}};
      fifo_in.fresh = {read_3.fresh, read_2.fresh, read_1.fresh, read_0.fresh} &
                      {4{ptype_q != PASS_SIG}};
      {fifo_in.up_sig, fifo_in.up_neg} = !pend_has_above_q ? 2'b00 :
                                         pend_col_q[0] ? above_pair[1:0] : above_pair[3:2];
      {fifo_in.down_sig, fifo_in.down_neg} = pend_has_below_q ? dup_rdata : 2'b00;
    end
  end

  // LOOP STATE
  column_t     col_l;
  column_t     col_c;
  column_t     col_r;
  column_t     col_r2;
  /* verilator lint_off UNUSEDSIGNAL */
  pick_t       pick_q;           // found is implied once a pick is taken
  /* verilator lint_on UNUSEDSIGNAL */
  logic        adv_q;            // advance before decoding pick_q
  logic        scan_q;
  logic        far_q;            // scan two columns ahead
  logic        phase_d_q;        // MQ arithmetic cycle
  logic        uni_hi_q;
  logic        window_load;

  // Candidates
  // The lookup cycle forms the candidates of its decode cycle and registers
  // them, so the decode cycle only selects by the decision. A raw cycle forms
  // its next position at once, and the context it carries is never used.
  pick_t       after_c;
  pick_t       enter_pick;
  pick_t       sign_first;       // row of the pick, or the lower UNIFORM row
  pick_t       sign_second;      // upper UNIFORM row
  pick_t       after_q;
  pick_t       enter_q;
  pick_t       sign_q;
  column_t     view_l;           // the window as the candidates see it
  column_t     view_c;
  column_t     view_r;
  column_t     view_r2;
  logic        far_now_q;        // view one column on, for a far scan or a lookup that advances
  logic [3:0]  after_rows_q;     // rows below the current pick

  function automatic logic [3:0] rows_after(logic [1:0] row);
    return 4'(4'b1110 << row);
  endfunction

  function automatic pick_t first_pick(column_t l, column_t x, column_t r, logic [3:0] allowed,
                                       logic entry, logic [1:0] ptype);
    pick_t p;
    logic [3:0] nbr;
    logic [3:0] coded;
    logic run;
    p = '0;
    for (int q = 0; q < 4; q++) begin
      nbr[q] = any_neighbour(l, x, r, q);
      case (ptype)
        PASS_SIG:    coded[q] = ~row_of(x.sig, q) & nbr[q];
        PASS_REFINE: coded[q] = row_of(x.sig, q) & ~row_of(x.visit, q);
        default:     coded[q] = ~row_of(x.sig, q) & ~row_of(x.visit, q);
      endcase
    end
    run = entry && ptype == PASS_CLEAN && (~x.sig & ~x.visit & ~nbr) == 4'hF;
    if (x.outside) begin
      p.found = 1'b0;
    end else if (run) begin
      p.found = 1'b1;
      p.row = 2'd0;
      p.kind = SYM_RUN;
      p.ctx = CTX_RUN;
    end else begin
      for (int q = 3; q >= 0; q--) begin
        if (allowed[q] && coded[q]) begin
          p.found = 1'b1;
          p.row = 2'(q);
          if (ptype == PASS_REFINE) begin
            p.kind = SYM_REFINE;
            p.ctx = {CTX_REFINE[4:2], row_of(x.refined, q), nbr[q] & ~row_of(x.refined, q)};
          end else begin
            p.kind = SYM_ZERO;
            p.ctx = 5'(zero_context(band_hl_q, band_hh_q, l, x, r, q));
          end
        end
      end
    end
    return p;
  endfunction

  // Next row of a raw pass, a position only, from the window as it stands
  function automatic logic [2:0] raw_next(column_t l, column_t x, column_t r, logic [3:0] allowed,
                                          logic [1:0] ptype);
    logic [3:0] coded;
    logic [2:0] found_row;
    for (int q = 0; q < 4; q++)
      coded[q] = allowed[q] && !x.outside &&
                 (ptype == PASS_REFINE ? row_of(x.sig, q) && !row_of(x.visit, q) :
                                         !row_of(x.sig, q) && any_neighbour(l, x, r, q));
    found_row = '0;
    for (int q = 3; q >= 0; q--)
      if (coded[q]) found_row = {1'b1, 2'(q)};
    return found_row;
  endfunction

  logic [1:0]  sign_row;
  logic [2:0]  raw_found_row;

  assign raw_found_row = raw_next(view_l, view_c, view_r, after_rows_q, ptype_q);

  always_comb begin
    if (far_now_q) begin
      view_l  = col_c;
      view_c  = col_r;
      view_r  = col_r2;
      view_r2 = col_h;
    end else begin
      view_l  = col_l;
      view_c  = col_c;
      view_r  = col_r;
      view_r2 = col_r2;
    end
  end

  // A run is only coded where the column and both neighbours are insignificant
  // around all four rows, and the run position leaves the rows above it so.
  // The sign after a run position therefore always has the context of no
  // significant neighbour, and the upper UNIFORM row needs no former.
  always_comb begin
    logic [3:0] sc;
    after_c    = first_pick(view_l, view_c, view_r, after_rows_q, 1'b0, ptype_q);
    enter_pick = first_pick(view_c, view_r, view_r2, 4'hF, 1'b1, ptype_q);
    sign_row = pick_q.kind == SYM_UNI_LO ? {uni_hi_q, 1'b0} : pick_q.row;
    sc = sign_context(view_l, view_c, view_r, int'(sign_row));
    sign_first       = '0;
    sign_first.found = 1'b1;
    sign_first.row   = sign_row;
    sign_first.kind  = SYM_SIGN;
    sign_first.ctx   = {CTX_SIGN[4:3], sc[2:0]};
    sign_first.flip  = sc[3];
    sign_second       = '0;
    sign_second.found = 1'b1;
    sign_second.row   = {uni_hi_q, 1'b1};
    sign_second.kind  = SYM_SIGN;
    sign_second.ctx   = CTX_SIGN;
  end

  // DECISION OF THIS CYCLE
  logic        in_loop;
  logic        loop_q;           // the state is S_LOOP, kept in its own flop
  logic        cycle_scan;
  logic        cycle_p;
  logic        cycle_d;
  logic        cycle_raw;
  logic        stall;
  logic        decision;
  logic        advance;
  logic        symbol_update;

  assign in_loop    = loop_q;
  assign cycle_scan = in_loop && scan_q;
  assign cycle_p    = in_loop && !scan_q && !raw_q && !phase_d_q;
  assign cycle_d    = in_loop && !scan_q && !raw_q && phase_d_q;
  assign cycle_raw  = in_loop && !scan_q && raw_q;
  assign decision   = raw_q ? stream_bits[15] : mq_bit;

  // Next symbol after the current one, for either decision
  typedef struct packed {
    pick_t pick;
    logic  adv;
    logic  scan;
    logic  ahead;                // scan two columns ahead
  } next_t;

  function automatic next_t after_symbol(pick_t after, pick_t enter);
    next_t n;
    n = '0;
    if (after.found) begin
      n.pick = after;
    end else if (enter.found) begin
      n.pick = enter;
      n.adv = 1'b1;
    end else begin
      n.scan = 1'b1;
      n.ahead = 1'b1;
    end
    return n;
  endfunction

  function automatic next_t leave_column(pick_t enter);
    return after_symbol('0, enter);
  endfunction

  // The MQ and raw outcomes are formed apart, so that each decision only
  // selects at the end of its own cone.
  next_t next_mq_if0;
  next_t next_mq_if1;
  next_t next_raw_if0;
  next_t next_raw_if1;
  next_t next_sel;
  pick_t uniform_high;
  pick_t uniform_low;
  pick_t after_raw;
  pick_t sign_raw;

  always_comb begin
    next_t common_mq;
    next_t common_raw;

    uniform_high       = '0;
    uniform_high.found = 1'b1;
    uniform_high.kind  = SYM_UNI_HI;
    uniform_high.ctx   = CTX_UNIFORM;
    uniform_low        = uniform_high;
    uniform_low.kind   = SYM_UNI_LO;

    // MQ symbol, from the candidates of its lookup cycle
    common_mq = after_symbol(after_q, enter_q);
    next_mq_if0 = common_mq;
    next_mq_if1 = common_mq;
    case (pick_q.kind)
      SYM_ZERO: begin
        next_mq_if1 = '0;
        next_mq_if1.pick = sign_q;
      end
      SYM_RUN: begin
        next_mq_if0 = leave_column(enter_q);
        next_mq_if1 = '0;
        next_mq_if1.pick = uniform_high;
      end
      SYM_UNI_HI: begin
        next_mq_if0 = '0;
        next_mq_if0.pick = uniform_low;
        next_mq_if1 = next_mq_if0;
      end
      SYM_UNI_LO: begin
        next_mq_if0 = '0;
        next_mq_if0.pick = sign_q;
        next_mq_if1 = '0;
        next_mq_if1.pick = sign_second;
      end
      default: ;
    endcase

    // Raw bit, with no context and no sign prediction
    // The entry candidate of the next column does not depend on this bit,
    // because a raw bit that changes significance is always followed by its
    // sign in the same column.
    after_raw = '0;
    {after_raw.found, after_raw.row} = raw_found_row;
    after_raw.kind = ptype_q == PASS_REFINE ? SYM_REFINE : SYM_ZERO;
    sign_raw = '0;
    sign_raw.found = 1'b1;
    sign_raw.row = sign_row;
    sign_raw.kind = SYM_SIGN;
    sign_raw.ctx = CTX_SIGN;
    common_raw = after_symbol(after_raw, enter_pick);
    next_raw_if0 = common_raw;
    next_raw_if1 = common_raw;
    if (pick_q.kind == SYM_ZERO) begin
      next_raw_if1 = '0;
      next_raw_if1.pick = sign_raw;
    end

    if (raw_q) next_sel = stream_bits[15] ? next_raw_if1 : next_raw_if0;
    else next_sel = mq_bit ? next_mq_if1 : next_mq_if0;
  end

  // Sample update of the current column
  // Both outcomes are formed ahead, and the decision only picks one of them.
  column_t col_c_new;
  column_t col_c_if0;
  column_t col_c_if1;

  function automatic column_t sample_update(column_t col, logic [2:0] kind, logic [1:0] pick_row,
                                            logic flip, logic bit_value, logic uni_hi,
                                            logic [1:0] ptype);
    column_t n;
    logic [1:0] row;
    logic [3:0] one;             // the coded row
    n = col;
    row = kind == SYM_UNI_LO ? {uni_hi, bit_value} : pick_row;
    one = 4'(4'b0001 << row);
    case (kind)
      SYM_ZERO: begin
        if (ptype == PASS_SIG) n.visit = n.visit | one;
        if (bit_value) begin
          n.sig   = n.sig | one;
          n.fresh = n.fresh | one;
        end
      end
      SYM_SIGN: n.neg = bit_value ^ flip ? n.neg | one : n.neg & ~one;
      SYM_REFINE: begin
        n.refined = n.refined | one;
        if (bit_value) n.raise = n.raise | one;
      end
      SYM_UNI_LO: begin
        n.sig   = n.sig | one;
        n.fresh = n.fresh | one;
      end
      default: ;
    endcase
    return n;
  endfunction

  assign symbol_update = cycle_d || (cycle_raw && stream_fill_any);
  // A raw cycle that advances codes the column that is moving into the
  // current place, so the update is formed on the view.
  assign col_c_if0 = sample_update(view_c, pick_q.kind, pick_q.row, pick_q.flip, 1'b0, uni_hi_q,
                                   ptype_q);
  assign col_c_if1 = sample_update(view_c, pick_q.kind, pick_q.row, pick_q.flip, 1'b1, uni_hi_q,
                                   ptype_q);
  assign col_c_new = !symbol_update ? col_c : decision ? col_c_if1 : col_c_if0;

  // Window moves
  logic scan_done;
  logic symbol_ok;

  always_comb begin
    scan_done = far_q ? col_r2.last : col_r.last;
    stall = 1'b0;
    advance = 1'b0;
    symbol_ok = 1'b0;
    if (cycle_scan) begin
      if (!scan_done) begin
        stall = !h_valid;
        advance = h_valid;
      end
    end else if (cycle_p) begin
      stall = adv_q && !h_valid;
      advance = adv_q && h_valid;
    end else if (cycle_d) begin
      stall = !stream_fill_decode;
      symbol_ok = !stall;
    end else if (cycle_raw) begin
      stall = !stream_fill_any || (adv_q && !h_valid);
      advance = adv_q && !stall;
      symbol_ok = !stall;
    end
  end

  assign fifo_pop = (advance || (window_load && h_valid)) && head_valid_q;

  // A refinement pass can only fail after the significance pass of its own
  // plane was kept, so the midpoint sets the very bit that the rollback would
  // clear, and that case needs no mask.
  function automatic logic [17:0] coefficient(sample_t s, logic none, logic kill_fresh,
                                              logic kill_unvisited, logic after_sig,
                                              logic [15:0] mid);
    logic sig;
    logic [16:0] point;
    sig = s.sig && !none && !(s.fresh && (kill_fresh || (kill_unvisited && !s.visit)));
    point = after_sig && !s.fresh ? {1'b0, mid} : {2'b00, mid[15:1]};
    return sig ? {s.neg, 17'(s.mag) | point} : 18'd0;
  endfunction

  // WRITE BACK
  // A column leaving the current place goes back to the block RAMs, and its
  // first and last rows to the neighbour stores. It is final by then, and the
  // left place keeps only what context formation reads. Readout and the clear
  // after reset write zeros through the same ports.
  logic        retire;
  /* verilator lint_off UNUSEDSIGNAL */
  column_t     retire_col;       // neighbour rows and the end flag stay behind
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  clear_addr_q;
  logic [2:0]  drain_count_q;
  logic [3:0]  retire_stripe_q;  // place of the next real column to leave
  logic [5:0]  retire_col_q;

  always_comb begin
    retire_col = col_c;
    retire = (advance || state_q == S_DRAIN) && !col_c.outside;

    ram_we = retire;
    ram_waddr = {retire_stripe_q, retire_col_q};
    for (int row = 0; row < 4; row++) begin
      sample_t sample;
      sample.mag   = retire_mag[row] | (row_of(retire_col.fresh | retire_col.raise, row) ?
                                        plane_bit_q[13:0] : '0);
      sample.neg   = row_of(retire_col.neg, row);
      sample.sig   = row_of(retire_col.sig, row);
      sample.visit = row_of(retire_col.sig & ~retire_col.fresh, row) ?
                     row_of(retire_col.refined, row) : row_of(retire_col.visit, row);
      sample.fresh = row_of(retire_col.fresh, row);
      ram_wdata[row] = sample;
    end
    dup_wdata = {retire_col.sig[0], retire_col.neg[0]};
    above_we = retire && retire_col_q[0];
    above_waddr = retire_col_q[5:1];
    above_wdata = {col_l.sig[3], col_l.neg[3], retire_col.sig[3], retire_col.neg[3]};

    if (state_q == S_CLEAR) begin
      ram_we = 1'b1;
      ram_waddr = clear_addr_q;
      for (int row = 0; row < 4; row++) ram_wdata[row] = '0;
      dup_wdata = '0;
    end else if (state_q == S_READ && (tag_even_q || tag_odd_q)) begin
      ram_we = 1'b1;
      ram_waddr = tag_addr_q;
      for (int row = 0; row < 4; row++) ram_wdata[row] = '0;
      dup_wdata = '0;
    end
  end

  assign mag_phase = state_q == S_LOAD || state_q == S_LOOP || state_q == S_DRAIN;

  always_comb begin
    shared_we = table_we || mag_push;
    shared_waddr = table_we ? {1'b0, rsp_words_q - 5'd1} : {2'b10, mag_wr_q};
    shared_wdata = table_we ? a_rsp_rdata : fetched_mag[35:0];
    shared_raddr = mag_phase ? {2'b10, retire ? mag_rd_next_q : mag_rd_q} : {1'b0, table_raddr};
  end

  // STREAM, FETCH AND MQ
  logic skipping;                // the state is S_SKIP, kept in its own flop
  logic skipping_q;
  assign skipping = skipping_q;

  always_comb begin
    mq_lookup = cycle_p && !stall || (state_q == S_SEG && !phase_d_q);
    mq_lookup_ctx = pick_q.ctx;
    mq_decode = (cycle_d && symbol_ok) || (state_q == S_SEG && phase_d_q && stream_fill_decode);
    stream_consume_mq = mq_consumed;
    stream_consume_raw = cycle_raw && symbol_ok;
    fetch_pop = skipping ? skip_more_q && fetch_valid : stream_pop;
  end

  t1_stream u_stream (
    .clk         (clk),
    .rst_n       (rst_n),
    .seg_start   (stream_seg_start),
    .seg_raw     (raw_q),
    .seg_length  (seg_length_q),
    .in_valid    (fetch_valid && !skipping),
    .in_byte     (fetch_byte),
    .in_erased   (fetch_erased),
    .in_marker   (fetch_marker),
    .in_pop      (stream_pop),
    .consume_raw (stream_consume_raw),
    .consume_mq  (stream_consume_mq),
    .bits_top    (stream_bits),
    .carry_valid (stream_carry),
    .carry_at    (stream_carry_at),
    .fill_decode (stream_fill_decode),
    .fill_any    (stream_fill_any),
    .left        (stream_left),
    .c_high      (mq_c_high),
    .check_ready (stream_check_ready),
    .mq_ok       (stream_mq_ok),
    .raw_ok      (stream_raw_ok),
    .erased_seen (stream_erased)
  );

  t1_fetch u_fetch (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (fetch_start),
    .start_slot   (a_rsp_rdata[20:11]),
    .start_offset (a_rsp_rdata[10:0]),
    .limit_valid  (total_valid_q),
    .limit_bytes  (total_bytes_q),
    .stop         (fetch_stop),
    .b_req_valid  (b_req_valid),
    .b_req_ready  (b_req_ready),
    .b_req_addr   (b_req_addr),
    .b_rsp_valid  (b_rsp_valid),
    .b_rsp_rdata  (b_rsp_rdata),
    .out_valid    (fetch_valid),
    .out_byte     (fetch_byte),
    .out_erased   (fetch_erased),
    .out_marker   (fetch_marker),
    .out_pop      (fetch_pop),
    .parity_error (parity_error),
    .idle         (fetch_idle)
  );

  assign b_req_write   = 1'b0;
  assign b_req_wdata   = '0;
  assign b_req_byte_en = 4'h0;

  t1_mq u_mq (
    .clk          (clk),
    .rst_n        (rst_n),
    .block_start  (mq_block_start),
    .init         (mq_init),
    .lookup       (mq_lookup),
    .lookup_ctx   (mq_lookup_ctx),
    .decode       (mq_decode),
    .stream_bits  (stream_bits),
    .carry_valid  (stream_carry),
    .carry_at     (stream_carry_at),
    .bit_out      (mq_bit),
    .consumed     (mq_consumed),
    .c_high       (mq_c_high)
  );

  // CONTROL
  logic        job_take;
  logic        fetch_stopped_q;
  logic        pass_limit_hit;

  assign job_ready = state_q == S_IDLE;
  assign job_take  = job_valid && job_ready;
  assign done_valid = state_q == S_DONE;
  assign done_rolled_back = failed_q;
  assign done_passes = kept_q;
  assign done_cycles = cycles_q;

  // Passes the block can hold, from the first record word as it arrives
  logic [4:0] word_zero;
  logic [5:0] word_count;
  logic [4:0] word_plane;
  logic [5:0] word_most;
  logic [5:0] pass_limit_q;

  always_comb begin
    word_zero  = a_rsp_rdata[27:23];
    word_count = a_rsp_rdata[35] && !a_rsp_rdata[34] ? a_rsp_rdata[33:28] : 6'd0;
    word_plane = planes_q - 5'd1 - word_zero;
    word_most  = 6'd1 + 6'(word_plane) + 6'({word_plane, 1'b0});
  end

  assign pass_limit_hit = pass_q == pass_limit_q;

  // The segment starts in the first S_LOAD cycle, flagged from S_SKIP because
  // it resets the whole stream unit and must come straight from a flop.
  logic seg_start_q;
  assign stream_seg_start = seg_start_q;
  assign mq_init = state_q == S_LOAD && !raw_q && wait_q == 3'd1 && stream_fill_decode;
  assign mq_block_start = job_take;
  assign window_load = state_q == S_LOAD && wait_q != 3'd0 && load_count_q != 2'd3;

  // The ring read starts on the first record word as it arrives, which
  // makes up for the cycle the fetch queue's block RAM adds to the first word.
  assign fetch_start = state_q == S_SETUP && a_rsp_valid && rsp_words_q == 5'd0;
  assign fetch_stop = state_q == S_READ && !fetch_stopped_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q          <= S_CLEAR;
      skipping_q       <= 1'b0;
      loop_q           <= 1'b0;
      clear_addr_q     <= '0;
      record_q         <= '0;
      band_hl_q        <= 1'b0;
      band_hh_q        <= 1'b0;
      small_q          <= 1'b0;
      stride_q         <= '0;
      planes_q         <= '0;
      cycles_q         <= '0;
      setup_count_q    <= '0;
      req_words_q      <= '0;
      rsp_words_q      <= '0;
      table_raddr_q    <= '0;
      table_ok_q       <= 1'b0;
      pass_limit_q     <= '0;
      first_plane_q    <= '0;
      first_bit_q      <= '0;
      passes_left_q    <= '0;
      seg_start_q      <= 1'b0;
      total_bytes_q    <= '0;
      total_valid_q    <= 1'b0;
      fetch_stopped_q  <= 1'b0;
      pass_q           <= '0;
      ptype_q          <= PASS_CLEAN;
      raw_q            <= 1'b0;
      plane_bit_q      <= '0;
      seg_length_q     <= '0;
      skip_q           <= '0;
      skip_more_q      <= 1'b0;
      kept_q           <= '0;
      failed_q         <= 1'b0;
      failed_decoded_q <= 1'b0;
      failed_type_q    <= '0;
      coef_none_q      <= 1'b1;
      coef_kill_fresh_q <= 1'b0;
      coef_kill_unvisited_q <= 1'b0;
      coef_after_sig_q <= 1'b0;
      last_type_q      <= '0;
      last_bit_q       <= '0;
      seg_bits_q       <= '0;
      seg_count_q      <= '0;
      wait_q           <= '0;
      load_count_q     <= '0;
      drain_count_q    <= '0;
      gen_active_q     <= 1'b0;
      gen_stripe_q     <= '0;
      gen_col_q        <= '0;
      gen_last_q       <= 1'b0;
      pend_q           <= 1'b0;
      pend_real_q      <= 1'b0;
      pend_last_q      <= 1'b0;
      pend_col_q       <= '0;
      retire_stripe_q  <= '0;
      retire_col_q     <= '0;
      pend_has_above_q <= 1'b0;
      pend_has_below_q <= 1'b0;
      clean_end_q      <= '0;
      clean_run_q      <= '0;
      stripe_done_q    <= 1'b1;
      fifo_wr_q        <= '0;
      fifo_rd_q        <= '0;
      mag_wr_q         <= '0;
      mag_rd_q         <= '0;
      mag_rd_next_q    <= 4'd1;
      fifo_count_q     <= '0;
      head_q           <= end_marker;
      head_valid_q     <= 1'b0;
      col_l            <= '0;
      col_c            <= '0;
      col_r            <= '0;
      col_r2           <= '0;
      pick_q           <= '0;
      after_q          <= '0;
      enter_q          <= '0;
      sign_q           <= '0;
      adv_q            <= 1'b0;
      scan_q           <= 1'b0;
      far_q            <= 1'b0;
      far_now_q        <= 1'b0;
      after_rows_q     <= '0;
      phase_d_q        <= 1'b0;
      uni_hi_q         <= 1'b0;
    end else begin
      if (state_q != S_IDLE && state_q != S_CLEAR && state_q != S_DONE && cycles_q != 20'hFFFFF)
        cycles_q <= cycles_q + 20'd1;

      // RECORD WORDS
      if (a_rsp_valid && rsp_words_q < 5'd21) begin
        rsp_words_q <= rsp_words_q + 5'd1;
        if (rsp_words_q == 5'd0) begin
          pass_limit_q <= planes_q <= word_zero ? 6'd0 :
                          word_count > word_most ? word_most : word_count;
          passes_left_q <= planes_q <= word_zero ? 6'd0 :
                           word_count > word_most ? word_most : word_count;
          first_plane_q <= word_plane;
        end else begin
          // A table word holds the lengths of two passes, the even one high.
          total_bytes_q <= total_bytes_q + (passes_left_q != 0 ? 22'(a_rsp_rdata[33:18]) : 22'd0) +
                           (passes_left_q > 6'd1 ? 22'(a_rsp_rdata[15:0]) : 22'd0);
          passes_left_q <= passes_left_q > 6'd1 ? passes_left_q - 6'd2 : 6'd0;
          if (passes_left_q <= 6'd2) total_valid_q <= 1'b1;
        end
      end
      table_raddr_q <= table_raddr;
      first_bit_q <= 16'd1 << first_plane_q;
      seg_start_q <= 1'b0;
      coef_none_q <= kept_q == 0;
      coef_kill_fresh_q <= failed_decoded_q && failed_type_q == PASS_SIG;
      coef_kill_unvisited_q <= failed_decoded_q && failed_type_q == PASS_CLEAN;
      coef_after_sig_q <= last_type_q == PASS_SIG;
      table_ok_q <= !mag_phase;
      if (fetch_stop) fetch_stopped_q <= 1'b1;

      // COLUMN FIFO
      if (state_q == S_SKIP) begin
        mag_wr_q <= '0;
        mag_rd_q <= '0;
        mag_rd_next_q <= 4'd1;
        retire_stripe_q <= '0;
        retire_col_q <= '0;
        fifo_count_q <= '0;
        fifo_wr_q <= '0;
        fifo_rd_q <= '0;
        head_q <= end_marker;
        head_valid_q <= 1'b0;
      end else begin
        if (head_load) begin
          if (fifo_count_q != 0) begin
            head_q <= dequeue(fifo_word);
            head_valid_q <= 1'b1;
          end else if (fifo_push) begin
            head_q <= fifo_in;
            head_valid_q <= 1'b1;
          end else begin
            head_q <= end_marker;
            head_valid_q <= 1'b0;
          end
        end
        if (mag_push) mag_wr_q <= mag_wr_q + 4'd1;
        if (retire) begin
          mag_rd_q <= mag_rd_next_q;
          mag_rd_next_q <= mag_rd_next_q + 4'd1;
        end
        if (retire) begin
          if (retire_col_q == 6'(width - 7'd1)) begin
            retire_col_q <= '0;
            retire_stripe_q <= retire_stripe_q + 4'd1;
          end else begin
            retire_col_q <= retire_col_q + 6'd1;
          end
        end
        fifo_count_q <= fifo_count_q + 4'(fifo_push && !head_from_push) -
                        4'(head_load && fifo_count_q != 0);
        if (fifo_push && !head_from_push) fifo_wr_q <= fifo_wr_q + 3'd1;
        if (head_load && fifo_count_q != 0) fifo_rd_q <= fifo_rd_q + 3'd1;
      end

      // COLUMN FETCH
      pend_q <= gen_step;
      if (gen_step) begin
        pend_real_q      <= gen_col_q != 0 && !gen_last_q;
        pend_last_q      <= gen_last_q;
        pend_col_q       <= 6'(gen_col_q - 7'd1);
        pend_has_above_q <= gen_stripe_q != 0;
        pend_has_below_q <= gen_stripe_q + 5'd1 < stripes;
        if (gen_last_q) begin
          gen_active_q <= 1'b0;
        end else if (gen_col_q == width) begin
          gen_col_q <= '0;
          gen_stripe_q <= gen_stripe_q + 5'd1;
        end else if (gen_end) begin
          gen_last_q <= 1'b1;
        end else begin
          gen_col_q <= gen_col_q + 7'd1;
        end
      end

      // Stripes done for the cleanup pass, as the columns leave
      if (retire && ptype_q == PASS_REFINE) begin
        if (retire_col_q == 6'(width - 7'd1)) begin
          if (!stripe_done_q || (col_c.sig | col_c.visit) != 4'hF)
            clean_run_q <= 5'(retire_stripe_q) + 5'd1;
          stripe_done_q <= 1'b1;
        end else begin
          stripe_done_q <= stripe_done_q && (col_c.sig | col_c.visit) == 4'hF;
        end
      end
      if (state_q == S_CHECK && ptype_q == PASS_REFINE) clean_end_q <= clean_run_q;

      // NEXT SYMBOL
      // A scan cycle always takes the entry candidate, found or not, to keep
      // the scan result off the enable. A cycle that finds nothing scans again
      // and a finished pass drains, so the value is never used.
      if (cycle_scan) begin
        pick_q <= enter_pick;
        after_rows_q <= rows_after(enter_pick.row);
      end else if ((cycle_d || cycle_raw) && symbol_ok) begin
        pick_q <= next_sel.pick;
        after_rows_q <= rows_after(next_sel.pick.row);
      end else if (state_q == S_DRAIN) begin
        pick_q.ctx <= CTX_UNIFORM;
      end

      // CANDIDATES FOR THE DECODE CYCLE
      if (cycle_p) begin
        after_q <= after_c;
        enter_q <= enter_pick;
        sign_q  <= sign_first;
      end

      // WINDOW
      if (window_load && h_valid) begin
        col_l  <= col_c;
        col_c  <= col_r;
        col_r  <= col_r2;
        col_r2 <= col_h;
        load_count_q <= load_count_q + 2'd1;
      end else if (advance || state_q == S_DRAIN) begin
        col_l  <= col_c;
        col_c  <= cycle_raw ? col_c_new : col_r;
        col_r  <= col_r2;
        col_r2 <= col_h;
      end else if (symbol_update && symbol_ok) begin
        col_c <= col_c_new;
      end

      case (state_q)
        S_CLEAR: begin
          clear_addr_q <= clear_addr_q + 10'd1;
          if (clear_addr_q == 10'h3FF) state_q <= S_IDLE;
        end

        S_IDLE: begin
          if (job_take) begin
            record_q      <= job_record;
            band_hl_q     <= job_band == 2'd1;
            band_hh_q     <= job_band == 2'd3;
            small_q       <= job_size_log2 == 3'd5;
            stride_q      <= job_out_stride;
            planes_q      <= job_planes;
            clean_end_q   <= job_size_log2 == 3'd5 ? 5'd8 : 5'd16;
            cycles_q      <= '0;
            setup_count_q <= '0;
            req_words_q   <= '0;
            rsp_words_q   <= '0;
            total_bytes_q <= '0;
            total_valid_q <= 1'b0;
            fetch_stopped_q <= 1'b0;
            pass_q        <= '0;
            ptype_q       <= PASS_CLEAN;
            kept_q        <= '0;
            failed_q      <= 1'b0;
            failed_decoded_q <= 1'b0;
            state_q       <= S_SETUP;
          end
        end

        S_SETUP: begin
          if (a_issue) req_words_q <= req_words_q + 5'd1;
          if (setup_count_q != 6'(SETUP_CYCLES)) setup_count_q <= setup_count_q + 6'd1;
          if (setup_count_q >= 6'(SETUP_CYCLES - 1) && rsp_words_q == 5'd21 &&
              (pass_limit_hit || entry_ready)) begin
            plane_bit_q <= first_bit_q;
            seg_length_q <= '0;
            state_q <= S_PASS;
          end
        end

        S_PASS: begin
          // Pass entry: rule out the end, an erased pass, then skip what the
          // last pass left of its segment.
          // The segment terms are loaded before the erased flag is known,
          // because the table read comes late. A pass that ends the block
          // never uses them.
          if (entry_ready) begin
            skip_q <= pass_q == 0 ? 16'd0 : stream_left;
            skip_more_q <= pass_q != 0 && stream_left != 0;
            seg_length_q <= entry_field[15:0];
            raw_q <= pass_q >= 6'd10 && ptype_q != PASS_CLEAN;
          end
          if (pass_limit_hit) begin
            state_q <= S_READ;
          end else if (entry_ready) begin
            if (entry_field[17]) begin
              failed_q <= 1'b1;
              failed_decoded_q <= 1'b0;
              failed_type_q <= ptype_q;
              state_q <= S_READ;
            end else begin
              state_q <= S_SKIP;
              skipping_q <= 1'b1;
            end
          end
        end

        S_SKIP: begin
          if (fetch_pop) begin
            skip_q <= skip_q - 16'd1;
            skip_more_q <= skip_q != 16'd1;
          end
          if (skip_q == 0 || (skip_q == 16'd1 && fetch_valid)) begin
            seg_start_q <= 1'b1;
            state_q <= S_LOAD;
            skipping_q <= 1'b0;
            wait_q <= '0;
            load_count_q <= '0;
            gen_active_q <= 1'b1;
            gen_stripe_q <= '0;
            clean_run_q <= '0;
            stripe_done_q <= 1'b1;
            gen_col_q <= '0;
            gen_last_q <= 1'b0;
          end
        end

        S_LOAD: begin
          // Segment start, then the MQ start on 15 bits while the window takes
          // the separator and the first two columns.
          if (wait_q != 3'd7) wait_q <= wait_q + 3'd1;
          if (wait_q == 3'd1 && !raw_q && !stream_fill_decode) wait_q <= wait_q;
          if (wait_q >= 3'd2 && load_count_q == 2'd3) begin
            state_q <= S_LOOP;
            loop_q <= 1'b1;
            scan_q <= 1'b1;
            far_q <= 1'b0;
            far_now_q <= 1'b0;
            adv_q <= 1'b0;
            phase_d_q <= 1'b0;
          end
        end

        S_LOOP: begin
          // In a scan cycle far_now_q already equals far_q and phase_d_q is
          // clear, so a scan that finds its column only sets the advance.
          if (cycle_scan) adv_q <= far_q;
          if (cycle_scan && !stall) begin
            if (scan_done) begin
              state_q <= S_DRAIN;
              loop_q <= 1'b0;
              drain_count_q <= '0;
            end else if (enter_pick.found) begin
              scan_q <= 1'b0;
            end
          end else if (cycle_p && !stall) begin
            adv_q <= 1'b0;
            far_now_q <= 1'b0;
            phase_d_q <= 1'b1;
          end else if ((cycle_d || cycle_raw) && symbol_ok) begin
            adv_q <= next_sel.adv;
            scan_q <= next_sel.scan;
            far_q <= next_sel.ahead;
            far_now_q <= next_sel.scan ? next_sel.ahead : next_sel.adv;
            phase_d_q <= 1'b0;
            if (pick_q.kind == SYM_UNI_HI) uni_hi_q <= decision;
          end
        end

        S_DRAIN: begin
          drain_count_q <= drain_count_q + 3'd1;
          if (drain_count_q == 3'd2) begin
            if (ptype_q == PASS_CLEAN) state_q <= S_SEG;
            else state_q <= S_CHECK;
            seg_count_q <= '0;
            seg_bits_q <= '0;
            phase_d_q <= 1'b0;
            wait_q <= '0;
          end
        end

        S_SEG: begin
          if (!phase_d_q) begin
            phase_d_q <= 1'b1;
          end else if (mq_decode) begin
            phase_d_q <= 1'b0;
            seg_bits_q <= {seg_bits_q[2:0], mq_bit};
            seg_count_q <= seg_count_q + 3'd1;
            if (seg_count_q == 3'd3) begin
              state_q <= S_CHECK;
              wait_q <= '0;
            end
          end
        end

        S_CHECK: begin
          if (wait_q != 3'd7) wait_q <= wait_q + 3'd1;
          if (wait_q >= 3'd6 && stream_check_ready) begin
            if ((raw_q ? stream_raw_ok : stream_mq_ok) && !stream_erased &&
                (ptype_q != PASS_CLEAN || seg_bits_q == 4'b1010)) begin
              kept_q <= pass_q + 6'd1;
              last_type_q <= ptype_q;
              last_bit_q <= plane_bit_q;
              pass_q <= pass_q + 6'd1;
              case (ptype_q)
                PASS_CLEAN: begin
                  ptype_q <= PASS_SIG;
                  plane_bit_q <= plane_bit_q >> 1;
                end
                PASS_SIG: ptype_q <= PASS_REFINE;
                default: ptype_q <= PASS_CLEAN;
              endcase
              state_q <= S_PASS;
            end else begin
              failed_q <= 1'b1;
              failed_decoded_q <= 1'b1;
              failed_type_q <= ptype_q;
              state_q <= S_READ;
            end
          end
        end

        S_READ: begin
          if (rd_stripe_q == stripes && !rd_odd_q && !tag_odd_q && !pair_valid_q &&
              stage_count_q == 0)
            state_q <= S_FLUSH;
        end

        S_FLUSH: begin
          if (outstanding_a_q == 0 && fetch_idle) state_q <= S_DONE;
        end

        S_DONE: begin
          if (done_ready) state_q <= S_IDLE;
        end

        default: state_q <= S_IDLE;
      endcase
    end
  end

  assign fifo_push = pend_q;
  assign mag_push  = pend_q && pend_real_q;

  // SRAM A PORT
  // Record reads during setup, coefficient writes during readout.
  always_comb begin
    a_req_valid   = 1'b0;
    a_req_write   = 1'b0;
    a_req_addr    = record_q + 19'(req_words_q);
    a_req_wdata   = {coefficient(stage_even_q[0], coef_none_q, coef_kill_fresh_q,
                                 coef_kill_unvisited_q, coef_after_sig_q, last_bit_q),
                     coefficient(stage_odd_q[0], coef_none_q, coef_kill_fresh_q,
                                 coef_kill_unvisited_q, coef_after_sig_q, last_bit_q)};
    a_req_byte_en = 4'hF;
    if (state_q == S_SETUP && req_words_q < 5'd21 && outstanding_a_q < 5'd16) begin
      a_req_valid = 1'b1;
    end else if (stage_count_q != 0 && outstanding_a_q < 5'd16) begin
      a_req_valid = 1'b1;
      a_req_write = 1'b1;
      a_req_addr  = stage_addr_q;
    end
  end

  assign a_issue = a_req_valid && a_req_ready;

  // READOUT PIPELINE
  // The even and odd stripe columns of a pair are read in turn, and the four
  // row pairs leave as four words while the next pair is read. Every word read
  // is cleared one cycle later for the next block.
  assign stage_load = pair_valid_q && (stage_count_q == 0 || (stage_count_q == 1 && a_issue));
  assign rd_even = state_q == S_READ && !rd_odd_q && !tag_odd_q && rd_stripe_q != stripes &&
                   (!pair_valid_q || stage_load);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_stripe_q     <= '0;
      rd_col_q        <= '0;
      rd_base_q       <= '0;
      rd_odd_q        <= 1'b0;
      tag_even_q      <= 1'b0;
      tag_odd_q       <= 1'b0;
      tag_addr_q      <= '0;
      tag_word_q      <= '0;
      pair_valid_q    <= 1'b0;
      pair_word_q     <= '0;
      for (int i = 0; i < 4; i++) begin
        stage_even_q[i] <= '0;
        stage_odd_q[i]  <= '0;
      end
      stage_count_q   <= '0;
      stage_addr_q    <= '0;
      outstanding_a_q <= '0;
      for (int i = 0; i < 4; i++) begin
        even_q[i] <= '0;
        odd_q[i]  <= '0;
      end
    end else begin
      outstanding_a_q <= outstanding_a_q + 5'(a_issue) - 5'(a_rsp_valid);

      if (state_q == S_IDLE) begin
        rd_stripe_q <= '0;
        rd_col_q <= '0;
        rd_base_q <= job_out_addr;
      end

      // Read issue
      tag_even_q <= rd_even;
      tag_odd_q <= rd_odd_q;
      tag_addr_q <= ram_raddr;
      tag_word_q <= rd_base_q + 19'(rd_col_q >> 1);
      rd_odd_q <= rd_even;
      if (rd_odd_q) begin
        if (rd_col_q + 6'd2 == 6'(width)) begin
          rd_col_q <= '0;
          rd_stripe_q <= rd_stripe_q + 5'd1;
          rd_base_q <= rd_base_q + 19'({stride_q, 2'b00});
        end else begin
          rd_col_q <= rd_col_q + 6'd2;
        end
      end

      // Capture
      if (tag_even_q) for (int i = 0; i < 4; i++) even_q[i] <= ram_rdata[i];
      if (tag_odd_q) begin
        for (int i = 0; i < 4; i++) odd_q[i] <= ram_rdata[i];
        pair_valid_q <= 1'b1;
        pair_word_q <= tag_word_q;
      end else if (stage_load) begin
        pair_valid_q <= 1'b0;
      end

      // Words out
      if (stage_load) begin
        for (int i = 0; i < 4; i++) begin
          stage_even_q[i] <= even_q[i];
          stage_odd_q[i]  <= odd_q[i];
        end
        stage_count_q <= 3'd4;
        stage_addr_q  <= pair_word_q;
      end else if (a_issue && a_req_write) begin
        for (int i = 0; i < 3; i++) begin
          stage_even_q[i] <= stage_even_q[i+1];
          stage_odd_q[i]  <= stage_odd_q[i+1];
        end
        stage_count_q <= stage_count_q - 3'd1;
        stage_addr_q <= stage_addr_q + 19'(stride_q);
      end
    end
  end

endmodule
