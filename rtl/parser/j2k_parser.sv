// Codestream parser that turns ring slots into code-block records and tile events.
module j2k_parser (
  input  logic        clk,
  input  logic        rst_n,

  // slot tokens from path_merge
  input  logic        tok_valid,
  output logic        tok_ready,
  input  logic [1:0]  tok_kind,
  input  logic [31:0] tok_sequence,
  input  logic [9:0]  tok_slot,
  input  logic [10:0] tok_length,
  input  logic        tok_first,
  input  logic        tok_last,
  input  logic [15:0] tok_frame,
  input  logic [5:0]  tok_tile,
  input  logic [31:0] tok_offset,
  input  logic [15:0] tok_marker,

  // ring reads, SRAM B
  output logic        rb_req_valid,
  input  logic        rb_req_ready,
  output logic        rb_req_write,
  output logic [20:0] rb_req_addr,
  output logic [35:0] rb_req_wdata,
  output logic [3:0]  rb_req_byte_en,
  input  logic        rb_rsp_valid,
  input  logic [35:0] rb_rsp_rdata,

  // record writes, SRAM A
  output logic        ra_req_valid,
  input  logic        ra_req_ready,
  output logic        ra_req_write,
  output logic [18:0] ra_req_addr,
  output logic [35:0] ra_req_wdata,
  output logic [3:0]  ra_req_byte_en,
  input  logic        ra_rsp_valid,
  input  logic [35:0] ra_rsp_rdata,

  // published blocks and released tiles, in codestream order
  output logic        ev_valid,
  input  logic        ev_ready,
  output logic        ev_tile_close,    // 0 block, 1 tile released
  output logic [6:0]  ev_entry,
  output logic [4:0]  ev_block,
  output logic [31:0] ev_sequence,      // sequence of the block's first slot
  output logic [15:0] ev_frame,
  output logic [5:0]  ev_tile,
  output logic [2:0]  ev_tiles_wide,
  output logic [2:0]  ev_tiles_high,
  output logic        ev_header_error,
  output logic        ev_last_of_frame,
  output logic        ev_closed_by_loss,

  // oldest slot the parser itself still needs
  output logic        hold_valid,
  output logic [31:0] hold_sequence,

  output logic [30:0] resyncs,
  output logic [30:0] header_errors,
  output logic        parity_error,    // one ring word taken with a lane failing parity
  output logic        error_valid,
  output logic [7:0]  error_code,
  output logic [15:0] error_frame
);

  // Transport fields the parser does not use. The scan finds markers itself.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{tok_last, tok_offset, tok_marker, ra_rsp_rdata};
  /* verilator lint_on UNUSEDSIGNAL */

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_LOST = 2'd1;
  localparam logic [1:0] KIND_FRAME_END = 2'd2;

  localparam logic [10:0] FULL_SLOT = 11'd1448;

  localparam logic [7:0] ERR_MAIN_MISMATCH = 8'h01;
  localparam logic [7:0] ERR_ERASED = 8'h02;
  localparam logic [7:0] ERR_TILE_HEADER = 8'h03;
  localparam logic [7:0] ERR_PACKET_HEADER = 8'h04;
  localparam logic [7:0] ERR_MARKER = 8'h05;
  localparam logic [7:0] ERR_NSOP = 8'h06;

  // MAIN HEADER TEMPLATE
  // Bytes 10 and 14 carry the tile counts and are range-checked instead.
  function automatic logic [7:0] main_byte(input logic [6:0] index);
    case (index)
      7'd0, 7'd2, 7'd45, 7'd59: main_byte = 8'hFF;
      7'd1:  main_byte = 8'h4F;
      7'd3:  main_byte = 8'h51;
      7'd5:  main_byte = 8'h29;
      7'd26, 7'd30, 7'd41, 7'd43, 7'd44, 7'd52, 7'd58: main_byte = 8'h01;
      7'd42: main_byte = 8'h0B;
      7'd46: main_byte = 8'h52;
      7'd48: main_byte = 8'h0C;
      7'd49: main_byte = 8'h06;
      7'd54: main_byte = 8'h03;
      7'd55, 7'd56: main_byte = 8'h04;
      7'd57: main_byte = 8'h35;
      7'd60: main_byte = 8'h5C;
      7'd62: main_byte = 8'h0D;
      7'd63: main_byte = 8'h40;
      7'd64: main_byte = 8'h60;
      7'd65, 7'd66, 7'd68, 7'd69, 7'd71, 7'd72: main_byte = 8'h68;
      7'd67, 7'd70, 7'd73: main_byte = 8'h70;
      default: main_byte = 8'h00;
    endcase
  endfunction

  function automatic logic later_frame(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] d;
    d = a - b;
    later_frame = d != 16'd0 && !d[15];
  endfunction

  function automatic logic [5:0] grid_tiles(input logic [2:0] w, input logic [2:0] h);
    logic [5:0] sum;
    sum = '0;
    for (int i = 0; i < 3; i++)
      if (h[i])
        sum = sum + (6'(w) << i);
    grid_tiles = sum;
  endfunction

  // code-block index of the first block of packet r
  function automatic logic [4:0] packet_base(input logic [1:0] r);
    case (r)
      2'd0: packet_base = 5'd0;
      2'd1: packet_base = 5'd1;
      2'd2: packet_base = 5'd4;
      default: packet_base = 5'd7;
    endcase
  endfunction

  function automatic logic [1:0] packet_of(input logic [4:0] c);
    if (c == 5'd0)
      packet_of = 2'd0;
    else if (c <= 5'd3)
      packet_of = 2'd1;
    else if (c <= 5'd6)
      packet_of = 2'd2;
    else
      packet_of = 2'd3;
  endfunction

  // MARKER MATCHER
  typedef enum logic [2:0] {
    M_IDLE, M_FF, M_FF91, M_FF9100, M_FF90, M_FF9000, M_FF4F, M_FF4FFF
  } match_t;

  typedef enum logic [2:0] {
    FOUND_NONE, FOUND_SOP, FOUND_SOT, FOUND_SOC, FOUND_EPH, FOUND_EOC
  } found_t;

  function automatic match_t match_next(input match_t s, input logic [7:0] b);
    match_next = M_IDLE;
    case (s)
      M_FF, M_FF4FFF: begin
        case (b)
          8'hFF: match_next = M_FF;
          8'h91: match_next = M_FF91;
          8'h90: match_next = M_FF90;
          8'h4F: match_next = M_FF4F;
          default: match_next = M_IDLE;
        endcase
      end
      M_FF91: begin
        if (b == 8'h00)
          match_next = M_FF9100;
        else if (b == 8'hFF)
          match_next = M_FF;
      end
      M_FF90: begin
        if (b == 8'h00)
          match_next = M_FF9000;
        else if (b == 8'hFF)
          match_next = M_FF;
      end
      M_FF4F: if (b == 8'hFF) match_next = M_FF4FFF;
      default: if (b == 8'hFF) match_next = M_FF;
    endcase
  endfunction

  function automatic found_t match_found(input match_t s, input logic [7:0] b);
    match_found = FOUND_NONE;
    case (s)
      M_FF, M_FF4FFF: begin
        if (s == M_FF4FFF && b == 8'h51)
          match_found = FOUND_SOC;
        else if (b == 8'h92)
          match_found = FOUND_EPH;
        else if (b == 8'hD9)
          match_found = FOUND_EOC;
      end
      M_FF9100: if (b == 8'h04) match_found = FOUND_SOP;
      M_FF9000: if (b == 8'h0A) match_found = FOUND_SOT;
      default: match_found = FOUND_NONE;
    endcase
  endfunction

  // STATE
  typedef enum logic [4:0] {
    S_NEXT, S_SKIP, S_MARK, S_SOP_NUMBER, S_SOT_FIELDS, S_MAIN,
    S_HEADER, S_ALIGN, S_BLOCK, S_PASS_READ, S_PASS_LOAD, S_PASS_ADVANCE, S_PASS_SETTLE,
    S_PASS_WRITE, S_PUBLISH_WAIT, S_PUBLISH, S_RELEASE, S_RELEASE_LOST,
    S_RELEASE_EVENT, S_RELEASE_DONE, S_SEEK, S_NEXT_DO
  } state_t;

  typedef enum logic [2:0] {
    EXPECT_SOC, EXPECT_SOT, EXPECT_SOP, EXPECT_SOT_EOC, EXPECT_EPH
  } expect_t;

  typedef enum logic [3:0] {
    ACT_OPEN_SOT, ACT_OPEN_SOP, ACT_CLOSE_SKIP, ACT_BREAK, ACT_FRAME_END,
    ACT_FRAME_END_LATER, ACT_FRAME_END_EMPTY, ACT_STREAM_END
  } action_t;

  typedef enum logic [3:0] {
    H_EMPTY, H_INCLUDE, H_ZERO_ROOT, H_ZERO_LEAF, H_PASSES_1, H_PASSES_2,
    H_PASSES_BITS, H_PASSES_CHECK, H_LBLOCK, H_LENGTH, H_NEXT_BLOCK
  } header_t;

  typedef enum logic [3:0] {
    DO_BACK, DO_TRUNCATE, DO_BREAK, DO_BREAK_EMPTY, DO_ENTER, DO_SKIP, DO_FRAME_END,
    DO_FRAME_END_LATER, DO_FRAME_END_EMPTY, DO_STREAM_END, DO_STREAM_END_EMPTY, DO_CONSUME
  } next_do_t;

  state_t  state;
  next_do_t next_do;
  state_t  resume;
  action_t action;

  // current slot
  logic        cur_valid;
  logic        cur_lost;
  logic [31:0] cur_seq;
  logic [9:0]  cur_slot;
  logic [10:0] cur_len;
  logic [10:0] cur_off;
  logic [5:0]  cur_tile;
  logic        seen_token;
  logic        stream_ended;     // old stream dropped, hold parked on its end
  logic [31:0] end_sequence;

  // previous slot, and a slot pushed back by a seek into the previous one
  logic        prev_valid;
  logic        prev_lost;
  logic [31:0] prev_seq;
  logic [9:0]  prev_slot;
  logic [10:0] prev_len;
  logic [5:0]  prev_tile;
  logic        back_valid;
  logic        back_lost;
  logic [31:0] back_seq;
  logic [9:0]  back_slot;
  logic [10:0] back_len;
  logic [5:0]  back_tile;

  // frame and tile
  logic        frame_known;
  logic        frame_open;
  logic        frame_has_header;
  logic [15:0] frame_num;
  logic [2:0]  grid_w, grid_h;
  logic [2:0]  valid_w, valid_h;
  logic        tile_open;
  logic [5:0]  open_tile;
  logic [5:0]  next_tile;
  logic [3:0]  packet_mask;
  logic        nsop_any;
  logic [1:0]  last_nsop;
  logic        tile_header_error;
  logic [6:0]  tile_counter;
  logic        last_sot_valid;
  logic [31:0] last_sot_seq;
  logic [5:0]  last_sot_tile;

  logic [5:0]  tile_count;          // follows the grid one cycle later

  // marker hunt
  match_t      match;
  logic        strict;
  expect_t     expect_kind;
  logic [1:0]  expect_nsop;
  logic [1:0]  mark_index;
  logic [31:0] mark_seq;         // slot of the last 0xFF fetched
  logic [10:0] mark_off;         // offset just after it
  logic [31:0] mark_prev_seq;    // the same for the 0xFF before it
  logic [10:0] mark_prev_off;
  logic        seg_active;       // an SOT or SOP is being read
  logic [31:0] seg_seq;
  logic [10:0] seg_off;
  logic        seek_here;        // the segment began in the current slot
  logic        seek_prev;        // or in the one before
  logic [5:0]  mark_tile;
  logic        mark_sot;
  logic        found_strict;
  logic [31:0] sot_seq;

  // field reads
  logic [6:0]  field_index;
  logic [15:0] field_value;
  logic [5:0]  place_tile;
  logic [5:0]  sot_isot;
  logic [2:0]  main_w;
  logic [2:0]  main_h;

  // packet header
  header_t     hstate;
  logic [1:0]  packet_r;
  logic        in_packet;
  logic [31:0] packet_seq;
  logic [7:0]  hb_byte;
  logic [3:0]  hb_bits;
  logic        hb_ff;
  logic [1:0]  band;
  logic [1:0]  band_block;
  logic [3:0]  cb;
  logic [3:0]  block_total;
  logic [1:0]  include_root;     // 0 unread, 1 value 0, 2 at least 1
  logic        zero_root_known;
  logic [3:0]  zero_root;
  logic [3:0]  zbp;
  logic [7:0]  passes;
  logic [1:0]  passes_stage;
  logic [14:0] acc;
  logic [4:0]  bits_left;
  logic [4:0]  lblock;
  logic [5:0]  passes_left;
  logic [8:0]  pass_index;

  logic [5:0]  block_passes [12];
  logic [3:0]  block_zbp [12];
  logic [31:0] block_seq [12];

  // body
  logic [10:0] avail;
  logic [5:0]  block_np;
  logic        last_pass_q;
  logic        truncated;
  logic [5:0]  pass_number;
  logic [15:0] pass_length;
  logic [15:0] pass_rest;
  logic        pass_erased;
  logic [17:0] pair_high;

  // release
  logic [5:0]  release_target;
  logic [5:0]  release_tile;
  logic [3:0]  release_mask;
  logic        release_header;
  logic        release_received;
  logic [4:0]  release_block;

  // pass length memory
  logic [15:0] pass_mem [512];
  logic        pass_we;
  logic [8:0]  pass_waddr;
  logic [15:0] pass_wdata;
  logic [8:0]  pass_raddr;
  logic [15:0] pass_rdata;

  always_ff @(posedge clk) begin
    if (pass_we)
      pass_mem[pass_waddr] <= pass_wdata;
    pass_rdata <= pass_mem[pass_raddr];
  end

  // BYTE SOURCE
  logic        pf_restart;
  logic        pf_enable;
  logic        byte_ok;
  logic [7:0]  pf_data;
  logic        pf_erased;
  logic        byte_take;
  logic        exhausted;
  logic        byte_state;
  logic        need_bit;
  logic        dec_valid;

  assign exhausted = !cur_valid || cur_off >= cur_len;
  assign byte_state = state == S_MARK || state == S_SOP_NUMBER || state == S_SOT_FIELDS
                      || state == S_MAIN || state == S_ALIGN
                      || (state == S_HEADER && hb_bits == 4'd0 && need_bit);
  assign pf_enable = state == S_MARK || state == S_SOP_NUMBER || state == S_SOT_FIELDS
                     || state == S_MAIN || state == S_ALIGN || state == S_HEADER;
  assign byte_take = byte_state && !exhausted && byte_ok && !dec_valid
                     && !(state == S_ALIGN && !hb_ff);

  ring_prefetch u_prefetch (
    .clk, .rst_n,
    .restart(pf_restart), .enable(pf_enable), .lost(cur_lost),
    .slot(cur_slot), .offset(cur_off), .length(cur_len), .take(byte_take),
    .byte_ok, .byte_data(pf_data), .byte_erased(pf_erased), .parity_error,
    .req_valid(rb_req_valid), .req_ready(rb_req_ready), .req_write(rb_req_write),
    .req_addr(rb_req_addr), .req_wdata(rb_req_wdata), .req_byte_en(rb_req_byte_en),
    .rsp_valid(rb_rsp_valid), .rsp_rdata(rb_rsp_rdata)
  );

  // BYTE DECODE
  // A byte is decoded in the cycle it leaves the prefetcher and acted on in
  // the next. The parser waits in the same state between the two, so the
  // decode sees the state it will be used in. The cost is two cycles per byte.
  logic [7:0]  dec_data;
  logic        dec_erased;
  match_t      dec_match;
  found_t      dec_found;
  logic        dec_strict_ok;
  logic        dec_main_ok;
  logic        dec_is_ff;
  logic        dec_isot_ok;
  logic        main_ok;

  // expected byte at a strict marker position
  logic strict_ok;
  always_comb begin
    strict_ok = 1'b0;
    case (expect_kind)
      EXPECT_SOC: case (mark_index)
        2'd0: strict_ok = pf_data == 8'hFF;
        2'd1: strict_ok = pf_data == 8'h4F;
        2'd2: strict_ok = pf_data == 8'hFF;
        default: strict_ok = pf_data == 8'h51;
      endcase
      EXPECT_SOP: case (mark_index)
        2'd0: strict_ok = pf_data == 8'hFF;
        2'd1: strict_ok = pf_data == 8'h91;
        2'd2: strict_ok = pf_data == 8'h00;
        default: strict_ok = pf_data == 8'h04;
      endcase
      EXPECT_SOT, EXPECT_SOT_EOC: case (mark_index)
        2'd0: strict_ok = pf_data == 8'hFF;
        2'd1: strict_ok = pf_data == 8'h90
                          || (expect_kind == EXPECT_SOT_EOC && pf_data == 8'hD9);
        2'd2: strict_ok = pf_data == 8'h00;
        default: strict_ok = pf_data == 8'h0A;
      endcase
      default: case (mark_index)
        2'd0: strict_ok = pf_data == 8'hFF;
        default: strict_ok = pf_data == 8'h92;
      endcase
    endcase
  end

  always_comb begin
    if (field_index == 7'd10 || field_index == 7'd14)
      main_ok = pf_data != 8'd0 && pf_data <= 8'd6;
    else
      main_ok = pf_data == main_byte(field_index);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_data <= '0;
      dec_erased <= 1'b0;
      dec_match <= M_IDLE;
      dec_found <= FOUND_NONE;
      dec_strict_ok <= 1'b0;
      dec_main_ok <= 1'b0;
      dec_is_ff <= 1'b0;
      dec_isot_ok <= 1'b0;
    end else begin
      dec_valid <= byte_take;
      if (byte_take) begin
        dec_data <= pf_data;
        dec_erased <= pf_erased;
        if (pf_erased) begin
          dec_match <= M_IDLE;
          dec_found <= FOUND_NONE;
        end else begin
          dec_match <= match_next(match, pf_data);
          dec_found <= match_found(match, pf_data);
        end
        dec_strict_ok <= strict_ok;
        dec_isot_ok <= pf_data < 8'(tile_count) && pf_data >= 8'(next_tile);
        dec_main_ok <= main_ok;
        dec_is_ff <= !pf_erased && pf_data == 8'hFF;
      end
    end
  end

  // band limits
  logic [3:0] band_mb;
  logic [5:0] band_max_passes;
  logic [5:0] band_max_q;
  logic [3:0] band_planes;
  assign band_mb = packet_r == 2'd0 ? 4'd13 : band == 2'd2 ? 4'd15 : 4'd14;
  assign band_planes = band_mb - zbp;
  assign band_max_passes = 6'(band_planes) + 6'({band_planes, 1'b0}) - 6'd2;

  logic header_bit;
  logic four_blocks;
  assign header_bit = hb_byte[3'(hb_bits - 4'd1)];
  assign four_blocks = packet_r == 2'd3;

  // A byte is fetched only when the next step consumes a bit, so the header
  // never reads past its own last byte.
  always_comb begin
    case (hstate)
      H_INCLUDE:     need_bit = !(four_blocks && include_root == 2'd2);
      H_ZERO_ROOT:   need_bit = four_blocks && !zero_root_known;
      H_PASSES_CHECK: need_bit = 1'b0;
      H_NEXT_BLOCK:  need_bit = 1'b0;
      default:       need_bit = 1'b1;
    endcase
  end

  logic        sop_same_tile;
  logic        sop_new_tile;
  logic        sop_accept;
  logic [6:0]  code_value;
  logic [15:0] length_value;
  logic [17:0] pass_field;
  logic        last_pass;

  // The placement checks are registered. They settle in the two cycles
  // between the SOP and its second Nsop byte, while the tile state is still.
  logic        sop_same_q;
  logic        sop_new_q;
  logic        sop_high_zero;
  assign sop_same_tile = sop_same_q;
  assign sop_new_tile = sop_new_q;
  assign sop_accept = frame_open && sop_high_zero && dec_data <= 8'd3
                      && (sop_same_tile ? (!nsop_any || dec_data[1:0] > last_nsop)
                                        : sop_new_tile);
  assign code_value = {acc[5:0], header_bit};
  assign length_value = {acc, header_bit};
  assign pass_field = {pass_erased, 1'b0, pass_length};
  assign last_pass = last_pass_q;

  // OUTPUT REGISTERS
  logic        ra_valid_q;
  logic [18:0] ra_addr_q;
  logic [35:0] ra_data_q;
  logic [4:0]  ra_outstanding;
  logic        ra_free;
  logic        ra_idle;

  // One write every other cycle is plenty for the record rate, and it keeps
  // ra_req_ready out of the state logic.
  logic ra_room;
  assign ra_free = !ra_valid_q && ra_room;
  assign ra_idle = !ra_valid_q && ra_outstanding == 5'd0;
  assign ra_req_valid = ra_valid_q;
  assign ra_req_write = 1'b1;
  assign ra_req_addr = ra_addr_q;
  assign ra_req_wdata = ra_data_q;
  assign ra_req_byte_en = 4'hF;

  logic ev_valid_q;
  logic ev_free;
  assign ev_free = !ev_valid_q;
  assign ev_valid = ev_valid_q;

  function automatic logic [18:0] record_addr(input logic [6:0] entry, input logic [4:0] c,
                                              input logic [4:0] word);
    record_addr = {2'b10, entry, c, word};
  endfunction

  assign hold_valid = seen_token;
  // A slot read to its end is no longer needed, unless a segment or a
  // partial marker in it may still be read again. After a stream end the
  // merge waits for exactly the end sequence, so the hold is parked there.
  assign hold_sequence = stream_ended ? end_sequence
                         : in_packet ? packet_seq : seg_active ? seg_seq
                         : match != M_IDLE ? mark_seq
                         : exhausted && !dec_valid ? cur_seq + 32'd1 : cur_seq;

  // first byte of the next block, with offset 1,448 folded into the next slot
  logic        at_slot_end;
  logic [9:0]  start_slot;
  logic [10:0] start_off;
  logic [31:0] start_seq;
  assign at_slot_end = cur_off >= cur_len && cur_len == FULL_SLOT;
  assign start_slot = at_slot_end ? cur_slot + 10'd1 : cur_slot;
  assign start_off = at_slot_end ? 11'd0 : cur_off;
  assign start_seq = at_slot_end ? cur_seq + 32'd1 : cur_seq;

  // avail trails cur_off by a cycle, so the body states settle a cycle after
  // every move before they use it.

  // The frame comparisons are registered, so a token is acted on only after
  // it has been present for a cycle.
  logic token_break;
  logic tok_stable;
  logic tok_later;
  logic tok_same;
  assign token_break = !frame_known || tok_first || tok_later;

  logic body_state;
  assign body_state = resume == S_PASS_SETTLE;

  logic [30:0] resync_count;
  logic [30:0] error_count;
  logic        resync_pulse;
  logic        error_pulse;
  assign resyncs = resync_count;
  assign header_errors = error_count;

  // COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync_count <= '0;
      error_count <= '0;
    end else begin
      if (resync_pulse && resync_count != '1)
        resync_count <= resync_count + 31'd1;
      if (error_pulse && error_count != '1)
        error_count <= error_count + 31'd1;
    end
  end

  // ERROR HANDLING
  // Every failure starts a scan. A failed SOP or SOT segment seeks back to
  // the byte after its first byte, so a marker that the segment ran over is
  // still found. The segment began at most one slot back, because a packet
  // header that passes its checks is shorter than a slot.
  task automatic fail(input logic [7:0] code, input logic counted, input logic seek);
    if (counted)
      error_pulse <= 1'b1;
    resync_pulse <= 1'b1;
    strict <= 1'b0;
    in_packet <= 1'b0;
    if (!seek)
      seg_active <= 1'b0;
    if (tile_open)
      tile_header_error <= 1'b1;
    error_valid <= 1'b1;
    error_code <= code;
    error_frame <= frame_num;
    if (seek)
      state <= S_SEEK;
    else
      state <= S_MARK;
  endtask

  // EPH belongs to the SOP segment, which stays held for a seek back.
  task automatic start_marker(input expect_t kind, input logic [1:0] nsop);
    if (kind != EXPECT_EPH)
      seg_active <= 1'b0;
    strict <= 1'b1;
    expect_kind <= kind;
    expect_nsop <= nsop;
    mark_index <= 2'd0;
    match <= M_IDLE;
    state <= S_MARK;
  endtask

  task automatic start_release(input logic [5:0] target, input action_t next_action);
    release_target <= target;
    action <= next_action;
    state <= S_RELEASE;
  endtask

  task automatic enter_token();
    prev_valid <= cur_valid && cur_len != 11'd0;
    prev_lost <= cur_lost;
    prev_seq <= cur_seq;
    prev_slot <= cur_slot;
    prev_len <= cur_len;
    prev_tile <= cur_tile;
    cur_valid <= 1'b1;
    cur_lost <= tok_kind == KIND_LOST;
    cur_seq <= tok_sequence;
    cur_slot <= tok_slot;
    cur_len <= tok_kind == KIND_LOST ? FULL_SLOT : tok_length;
    cur_off <= '0;
    cur_tile <= tok_kind == KIND_LOST ? cur_tile : tok_tile;
    pf_restart <= 1'b1;
    seen_token <= 1'b1;
    stream_ended <= 1'b0;
  endtask

  task automatic skip_token();
    cur_valid <= 1'b1;
    cur_lost <= 1'b1;
    cur_seq <= tok_sequence;
    cur_slot <= tok_slot;
    cur_len <= '0;
    cur_off <= '0;
    seen_token <= 1'b1;
    stream_ended <= 1'b0;
  endtask

  // Nothing of the old stream is read again, so every slot, segment and
  // partial marker that could still hold it is dropped.
  task automatic end_stream();
    stream_ended <= 1'b1;
    end_sequence <= tok_sequence;
    seen_token <= 1'b1;
    cur_valid <= 1'b0;
    cur_len <= '0;
    cur_off <= '0;
    prev_valid <= 1'b0;
    back_valid <= 1'b0;
    in_packet <= 1'b0;
    truncated <= 1'b0;
    seg_active <= 1'b0;
    match <= M_IDLE;
    strict <= 1'b0;
    frame_open <= 1'b0;
    frame_known <= 1'b0;
    tok_ready <= 1'b1;
    resume <= S_MARK;
    state <= S_NEXT;
  endtask

  task automatic open_frame(input logic [15:0] number);
    frame_known <= 1'b1;
    frame_open <= 1'b1;
    frame_has_header <= 1'b0;
    frame_num <= number;
    grid_w <= valid_w;
    grid_h <= valid_h;
    tile_open <= 1'b0;
    next_tile <= '0;
    last_sot_valid <= 1'b0;
  endtask

  task automatic open_tile_at(input logic [5:0] t);
    tile_open <= 1'b1;
    open_tile <= t;
    next_tile <= t + 6'd1;
    packet_mask <= '0;
    nsop_any <= 1'b0;
    tile_header_error <= 1'b0;
    frame_has_header <= 1'b1;
  endtask

  task automatic start_packet();
    hstate <= H_EMPTY;
    hb_bits <= '0;
    hb_ff <= 1'b0;
    band <= '0;
    band_block <= '0;
    cb <= '0;
    include_root <= '0;
    zero_root_known <= 1'b0;
    zero_root <= '0;
    pass_index <= '0;
    state <= S_HEADER;
  endtask

  task automatic finish_block(input logic included);
    block_passes[cb] <= included ? passes[5:0] : 6'd0;
    block_zbp[cb] <= included ? zbp : 4'd0;
    hstate <= H_NEXT_BLOCK;
  endtask

  // MAIN STATE MACHINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_NEXT;
      next_do <= DO_CONSUME;
      resume <= S_MARK;
      action <= ACT_BREAK;
      cur_valid <= 1'b0;
      cur_lost <= 1'b0;
      cur_seq <= '0;
      cur_slot <= '0;
      cur_len <= '0;
      cur_off <= '0;
      cur_tile <= '0;
      seen_token <= 1'b0;
      stream_ended <= 1'b0;
      end_sequence <= '0;
      prev_valid <= 1'b0;
      prev_lost <= 1'b0;
      prev_seq <= '0;
      prev_slot <= '0;
      prev_len <= '0;
      prev_tile <= '0;
      back_valid <= 1'b0;
      back_lost <= 1'b0;
      back_seq <= '0;
      back_slot <= '0;
      back_len <= '0;
      back_tile <= '0;
      mark_off <= '0;
      mark_prev_seq <= '0;
      mark_prev_off <= '0;
      seg_active <= 1'b0;
      seg_seq <= '0;
      seg_off <= '0;
      frame_known <= 1'b0;
      frame_open <= 1'b0;
      frame_has_header <= 1'b0;
      frame_num <= '0;
      grid_w <= 3'd6;
      grid_h <= 3'd6;
      tile_count <= 6'd36;
      seek_here <= 1'b0;
      seek_prev <= 1'b0;
      sop_same_q <= 1'b0;
      sop_new_q <= 1'b0;
      sop_high_zero <= 1'b0;
      tok_stable <= 1'b0;
      tok_later <= 1'b0;
      tok_same <= 1'b0;
      band_max_q <= '0;
      valid_w <= 3'd6;
      valid_h <= 3'd6;
      tile_open <= 1'b0;
      open_tile <= '0;
      next_tile <= '0;
      packet_mask <= '0;
      nsop_any <= 1'b0;
      last_nsop <= '0;
      tile_header_error <= 1'b0;
      tile_counter <= '0;
      last_sot_valid <= 1'b0;
      last_sot_seq <= '0;
      last_sot_tile <= '0;
      match <= M_IDLE;
      strict <= 1'b0;
      expect_kind <= EXPECT_SOC;
      expect_nsop <= '0;
      mark_index <= '0;
      mark_seq <= '0;
      mark_tile <= '0;
      mark_sot <= 1'b0;
      found_strict <= 1'b0;
      sot_seq <= '0;
      field_index <= '0;
      field_value <= '0;
      place_tile <= '0;
      sot_isot <= '0;
      main_w <= '0;
      main_h <= '0;
      hstate <= H_EMPTY;
      packet_r <= '0;
      in_packet <= 1'b0;
      packet_seq <= '0;
      hb_byte <= '0;
      hb_bits <= '0;
      hb_ff <= 1'b0;
      band <= '0;
      band_block <= '0;
      cb <= '0;
      block_total <= '0;
      include_root <= '0;
      zero_root_known <= 1'b0;
      zero_root <= '0;
      zbp <= '0;
      passes <= '0;
      passes_stage <= '0;
      acc <= '0;
      bits_left <= '0;
      lblock <= '0;
      passes_left <= '0;
      pass_index <= '0;
      for (int i = 0; i < 12; i++) begin
        block_passes[i] <= '0;
        block_zbp[i] <= '0;
        block_seq[i] <= '0;
      end
      truncated <= 1'b0;
      pass_number <= '0;
      avail <= '0;
      ra_room <= 1'b1;
      block_np <= '0;
      last_pass_q <= 1'b0;
      pass_length <= '0;
      pass_rest <= '0;
      pass_erased <= 1'b0;
      pair_high <= '0;
      release_target <= '0;
      release_tile <= '0;
      release_mask <= '0;
      release_header <= 1'b0;
      release_received <= 1'b0;
      release_block <= '0;
      pass_we <= 1'b0;
      pass_waddr <= '0;
      pass_wdata <= '0;
      pass_raddr <= '0;
      pf_restart <= 1'b0;
      tok_ready <= 1'b0;
      ra_valid_q <= 1'b0;
      ra_addr_q <= '0;
      ra_data_q <= '0;
      ra_outstanding <= '0;
      ev_valid_q <= 1'b0;
      ev_tile_close <= 1'b0;
      ev_entry <= '0;
      ev_block <= '0;
      ev_sequence <= '0;
      ev_frame <= '0;
      ev_tile <= '0;
      ev_tiles_wide <= '0;
      ev_tiles_high <= '0;
      ev_header_error <= 1'b0;
      ev_last_of_frame <= 1'b0;
      ev_closed_by_loss <= 1'b0;
      resync_pulse <= 1'b0;
      error_pulse <= 1'b0;
      error_valid <= 1'b0;
      error_code <= '0;
      error_frame <= '0;
    end else begin
      pf_restart <= 1'b0;
      tok_ready <= 1'b0;
      pass_we <= 1'b0;
      error_valid <= 1'b0;
      resync_pulse <= 1'b0;
      error_pulse <= 1'b0;
      if (ra_valid_q && ra_req_ready)
        ra_valid_q <= 1'b0;
      if (ev_valid_q && ev_ready)
        ev_valid_q <= 1'b0;
      ra_outstanding <= ra_outstanding + 5'(ra_valid_q && ra_req_ready) - 5'(ra_rsp_valid);

      // every fetched byte feeds the matcher
      tile_count <= grid_tiles(grid_w, grid_h);
      seek_here <= seg_seq == cur_seq;
      seek_prev <= prev_valid && seg_seq == prev_seq;
      sop_same_q <= tile_open && place_tile == open_tile;
      sop_new_q <= place_tile >= next_tile && place_tile < tile_count;
      sop_high_zero <= field_value[7:0] == 8'd0;
      tok_stable <= tok_valid && !tok_ready;
      tok_later <= later_frame(tok_frame, frame_num);
      tok_same <= tok_frame == frame_num;
      avail <= cur_len - cur_off;
      ra_room <= ra_outstanding < 5'd12;
      band_max_q <= band_max_passes;
      if (byte_take)
        cur_off <= cur_off + 11'd1;
      if (dec_valid) begin
        match <= dec_match;
        if (dec_is_ff) begin
          mark_prev_seq <= mark_seq;
          mark_prev_off <= mark_off;
          mark_seq <= cur_seq;
          mark_off <= cur_off;
          mark_tile <= cur_tile;
          mark_sot <= last_sot_valid && last_sot_seq == cur_seq;
        end
      end

      case (state)
        // SLOT BOUNDARY
        // tok_ready is registered, so a token is looked at only while the
        // pulse of the previous one is not pending.
        S_NEXT: begin
          if (back_valid)
            next_do <= DO_BACK;
          else if (tok_stable && !tok_ready) begin
            case (tok_kind)
              KIND_DATA: begin
                if (token_break) begin
                  if (body_state && !truncated)
                    next_do <= DO_TRUNCATE;
                  else if (frame_open)
                    next_do <= DO_BREAK;
                  else
                    next_do <= DO_BREAK_EMPTY;
                end else if (frame_open && tok_same)
                  next_do <= DO_ENTER;
                else
                  next_do <= DO_SKIP;
              end
              KIND_LOST: begin
                if (frame_open)
                  next_do <= DO_ENTER;
                else
                  next_do <= DO_SKIP;
              end
              KIND_FRAME_END: begin
                if (frame_open && (tok_same || tok_later) && body_state && !truncated)
                  next_do <= DO_TRUNCATE;
                else if (frame_open && tok_same)
                  next_do <= DO_FRAME_END;
                else if ((!frame_known || tok_later) && frame_open)
                  next_do <= DO_FRAME_END_LATER;
                else if (!frame_known || tok_later)
                  next_do <= DO_FRAME_END_EMPTY;
                else
                  next_do <= DO_CONSUME;
              end
              default: begin
                if (frame_open && body_state && !truncated)
                  next_do <= DO_TRUNCATE;
                else if (frame_open)
                  next_do <= DO_STREAM_END;
                else
                  next_do <= DO_STREAM_END_EMPTY;
              end
            endcase
          end
          if (back_valid || (tok_stable && !tok_ready))
            state <= S_NEXT_DO;
        end

        // The decision above is carried out a cycle later, which keeps the
        // token decode apart from the wide enables of the slot registers.
        S_NEXT_DO: begin
          state <= S_NEXT;
          case (next_do)
            DO_BACK: begin
              prev_valid <= 1'b1;
              prev_lost <= cur_lost;
              prev_seq <= cur_seq;
              prev_slot <= cur_slot;
              prev_len <= cur_len;
              prev_tile <= cur_tile;
              cur_lost <= back_lost;
              cur_seq <= back_seq;
              cur_slot <= back_slot;
              cur_len <= back_len;
              cur_tile <= back_tile;
              cur_off <= '0;
              back_valid <= 1'b0;
              pf_restart <= 1'b1;
              state <= resume;
            end
            DO_TRUNCATE: begin
              truncated <= 1'b1;
              state <= resume;
            end
            DO_BREAK: begin
              in_packet <= 1'b0;
              start_release(tile_count, ACT_BREAK);
            end
            DO_BREAK_EMPTY: begin
              state <= S_RELEASE_DONE;
              action <= ACT_BREAK;
            end
            DO_ENTER: begin
              enter_token();
              tok_ready <= 1'b1;
              state <= resume;
            end
            DO_SKIP: begin
              skip_token();
              tok_ready <= 1'b1;
            end
            DO_FRAME_END: begin
              in_packet <= 1'b0;
              start_release(tile_count, ACT_FRAME_END);
            end
            DO_FRAME_END_LATER: begin
              in_packet <= 1'b0;
              start_release(tile_count, ACT_FRAME_END_LATER);
            end
            DO_FRAME_END_EMPTY: begin
              state <= S_RELEASE_DONE;
              action <= ACT_FRAME_END_LATER;
            end
            DO_STREAM_END: begin
              in_packet <= 1'b0;
              start_release(tile_count, ACT_STREAM_END);
            end
            DO_STREAM_END_EMPTY: end_stream();
            default: tok_ready <= 1'b1;
          endcase
        end

        S_SKIP: begin
          seg_active <= 1'b0;
          cur_off <= cur_len;
          resume <= S_MARK;
          strict <= 1'b0;
          state <= S_NEXT;
        end

        // MARKER HUNT
        S_MARK: begin
          if (!dec_valid) begin
            if (exhausted) begin
              resume <= S_MARK;
              state <= S_NEXT;
            end
          end else begin
            if (strict && (dec_erased || !dec_strict_ok)) begin
              fail(dec_erased ? ERR_ERASED : ERR_MARKER, !dec_erased, expect_kind == EXPECT_EPH);
            end else begin
              if (strict)
                mark_index <= mark_index + 2'd1;
              field_index <= '0;
              found_strict <= strict;
              case (dec_found)
                FOUND_SOP: begin
                  seg_active <= 1'b1;
                  seg_seq <= mark_seq;
                  seg_off <= mark_off;
                  sot_seq <= mark_seq;
                  place_tile <= strict ? open_tile : mark_sot ? last_sot_tile : mark_tile;
                  state <= S_SOP_NUMBER;
                end
                FOUND_SOT: begin
                  seg_active <= 1'b1;
                  seg_seq <= mark_seq;
                  seg_off <= mark_off;
                  sot_seq <= mark_seq;
                  state <= S_SOT_FIELDS;
                end
                FOUND_SOC: begin
                  seg_seq <= mark_prev_seq;
                  seg_off <= mark_prev_off;
                  if (frame_open && !frame_has_header) begin
                    seg_active <= 1'b1;
                    field_index <= 7'd4;
                    state <= S_MAIN;
                  end
                end
                FOUND_EPH: begin
                  if (strict && expect_kind == EXPECT_EPH) begin
                    cb <= '0;
                    pass_index <= '0;
                    state <= S_BLOCK;
                  end
                end
                FOUND_EOC: begin
                  if (strict && expect_kind == EXPECT_SOT_EOC) begin
                    start_release(tile_count, ACT_CLOSE_SKIP);
                  end
                end
                default: ;
              endcase
            end
          end
        end

        S_SOP_NUMBER: begin
          if (!dec_valid) begin
            if (exhausted) begin
              resume <= S_SOP_NUMBER;
              state <= S_NEXT;
            end
          end else begin
            if (dec_erased) begin
              if (found_strict)
                fail(ERR_ERASED, 1'b0, 1'b0);
              else begin
                seg_active <= 1'b0;
                state <= S_MARK;
              end
            end else if (field_index == 7'd0) begin
              field_value <= {8'd0, dec_data};
              field_index <= 7'd1;
            end else begin
              if (found_strict && (!sop_accept || dec_data != 8'(expect_nsop)))
                fail(ERR_NSOP, 1'b1, 1'b1);
              else if (!sop_accept) begin
                // refused by the scan, which goes on
                error_pulse <= 1'b1;
                error_valid <= 1'b1;
                error_code <= ERR_NSOP;
                error_frame <= frame_num;
                seg_active <= 1'b0;
                state <= S_MARK;
              end else begin
                strict <= 1'b0;
                packet_r <= dec_data[1:0];
                in_packet <= 1'b1;
                packet_seq <= sot_seq;
                if (sop_same_tile)
                  start_packet();
                else
                  start_release(place_tile, ACT_OPEN_SOP);
              end
            end
          end
        end

        S_SOT_FIELDS: begin
          if (!dec_valid) begin
            if (exhausted) begin
              resume <= S_SOT_FIELDS;
              state <= S_NEXT;
            end
          end else begin
            field_index <= field_index + 7'd1;
            if (dec_erased)
              fail(ERR_ERASED, 1'b0, 1'b1);
            else begin
              // each field is checked at its own last byte
              case (field_index)
                7'd0: field_value[15:8] <= dec_data;
                7'd1: begin
                  if (field_value[15:8] != 8'd0 || !dec_isot_ok)
                    fail(ERR_TILE_HEADER, 1'b1, 1'b1);
                  else
                    sot_isot <= dec_data[5:0];
                end
                7'd6: if (dec_data != 8'd0) fail(ERR_TILE_HEADER, 1'b1, 1'b1);
                7'd7: if (dec_data != 8'd1) fail(ERR_TILE_HEADER, 1'b1, 1'b1);
                7'd8: if (dec_data != 8'hFF) fail(ERR_TILE_HEADER, 1'b1, 1'b1);
                7'd9: begin
                  if (dec_data != 8'h93)
                    fail(ERR_TILE_HEADER, 1'b1, 1'b1);
                  else begin
                    strict <= 1'b0;
                    seg_active <= 1'b0;
                    last_sot_valid <= 1'b1;
                    last_sot_seq <= sot_seq;
                    last_sot_tile <= sot_isot;
                    start_release(sot_isot, ACT_OPEN_SOT);
                  end
                end
                default: ;
              endcase
            end
          end
        end

        // MAIN HEADER
        // A mismatch rejects the frame, so where it is found does not matter.
        S_MAIN: begin
          if (!dec_valid) begin
            if (exhausted) begin
              resume <= S_MAIN;
              state <= S_NEXT;
            end
          end else begin
            field_index <= field_index + 7'd1;
            if (dec_erased)
              fail(ERR_ERASED, 1'b0, 1'b1);
            else if (!dec_main_ok) begin
              error_pulse <= 1'b1;
              error_valid <= 1'b1;
              error_code <= ERR_MAIN_MISMATCH;
              error_frame <= frame_num;
              start_release(tile_count, ACT_CLOSE_SKIP);
            end else begin
              if (field_index == 7'd10)
                main_w <= dec_data[2:0];
              if (field_index == 7'd14)
                main_h <= dec_data[2:0];
              if (field_index == 7'd73) begin
                grid_w <= main_w;
                grid_h <= main_h;
                valid_w <= main_w;
                valid_h <= main_h;
                frame_has_header <= 1'b1;
                start_marker(EXPECT_SOT, 2'd0);
              end
            end
          end
        end

        // PACKET HEADER
        S_HEADER: begin
          if (hb_bits == 4'd0 && need_bit) begin
            if (!dec_valid) begin
              if (exhausted) begin
                resume <= S_HEADER;
                state <= S_NEXT;
              end
            end else begin
              if (dec_erased)
                fail(ERR_ERASED, 1'b0, 1'b1);
              else if (hb_ff && dec_data[7])
                fail(ERR_PACKET_HEADER, 1'b1, 1'b1);
              else begin
                hb_byte <= dec_data;
                hb_bits <= hb_ff ? 4'd7 : 4'd8;
                hb_ff <= dec_data == 8'hFF;
              end
            end
          end else begin
            case (hstate)
              H_EMPTY: begin
                hb_bits <= hb_bits - 4'd1;
                if (header_bit)
                  hstate <= H_INCLUDE;
                else begin
                  for (int i = 0; i < 12; i++) begin
                    block_passes[i] <= '0;
                    block_zbp[i] <= '0;
                  end
                  state <= S_ALIGN;
                end
              end

              H_INCLUDE: begin
                if (four_blocks && include_root == 2'd0) begin
                  hb_bits <= hb_bits - 4'd1;
                  include_root <= header_bit ? 2'd1 : 2'd2;
                end else if (four_blocks && include_root == 2'd2) begin
                  finish_block(1'b0);
                end else begin
                  hb_bits <= hb_bits - 4'd1;
                  if (header_bit) begin
                    zbp <= '0;
                    hstate <= H_ZERO_ROOT;
                  end else
                    finish_block(1'b0);
                end
              end

              H_ZERO_ROOT: begin
                if (four_blocks && !zero_root_known) begin
                  hb_bits <= hb_bits - 4'd1;
                  if (header_bit)
                    zero_root_known <= 1'b1;
                  else if (zero_root + 4'd1 >= band_mb)
                    fail(ERR_PACKET_HEADER, 1'b1, 1'b1);
                  else
                    zero_root <= zero_root + 4'd1;
                end else begin
                  zbp <= four_blocks ? zero_root : 4'd0;
                  hstate <= H_ZERO_LEAF;
                end
              end

              H_ZERO_LEAF: begin
                hb_bits <= hb_bits - 4'd1;
                if (header_bit && band_planes > 4'd14)
                  fail(ERR_PACKET_HEADER, 1'b1, 1'b1);
                else if (header_bit)
                  hstate <= H_PASSES_1;
                else if (zbp + 4'd1 >= band_mb)
                  fail(ERR_PACKET_HEADER, 1'b1, 1'b1);
                else
                  zbp <= zbp + 4'd1;
              end

              H_PASSES_1: begin
                hb_bits <= hb_bits - 4'd1;
                if (header_bit)
                  hstate <= H_PASSES_2;
                else begin
                  passes <= 8'd1;
                  lblock <= 5'd3;
                  hstate <= H_PASSES_CHECK;
                end
              end

              H_PASSES_2: begin
                hb_bits <= hb_bits - 4'd1;
                if (header_bit) begin
                  passes_stage <= 2'd0;
                  bits_left <= 5'd2;
                  acc <= '0;
                  hstate <= H_PASSES_BITS;
                end else begin
                  passes <= 8'd2;
                  lblock <= 5'd3;
                  hstate <= H_PASSES_CHECK;
                end
              end

              H_PASSES_BITS: begin
                hb_bits <= hb_bits - 4'd1;
                acc <= 15'(code_value);
                bits_left <= bits_left - 5'd1;
                if (bits_left == 5'd1) begin
                  acc <= '0;
                  case (passes_stage)
                    2'd0: begin
                      if (code_value[1:0] != 2'd3) begin
                        passes <= 8'd3 + 8'(code_value[1:0]);
                        hstate <= H_PASSES_CHECK;
                      end else begin
                        passes_stage <= 2'd1;
                        bits_left <= 5'd5;
                      end
                    end
                    2'd1: begin
                      if (code_value[4:0] != 5'd31) begin
                        passes <= 8'd6 + 8'(code_value[4:0]);
                        hstate <= H_PASSES_CHECK;
                      end else begin
                        passes_stage <= 2'd2;
                        bits_left <= 5'd7;
                      end
                    end
                    default: begin
                      passes <= 8'd37 + 8'(code_value);
                      hstate <= H_PASSES_CHECK;
                    end
                  endcase
                  lblock <= 5'd3;
                end
              end

              // The pass count is checked before any Lblock bit is read.
              H_PASSES_CHECK: begin
                if (passes > 8'(band_max_q))
                  fail(ERR_PACKET_HEADER, 1'b1, 1'b1);
                else
                  hstate <= H_LBLOCK;
              end

              H_LBLOCK: begin
                hb_bits <= hb_bits - 4'd1;
                if (header_bit) begin
                  if (lblock == 5'd16)
                    fail(ERR_PACKET_HEADER, 1'b1, 1'b1);
                  else
                    lblock <= lblock + 5'd1;
                end else begin
                  bits_left <= lblock;
                  passes_left <= passes[5:0];
                  acc <= '0;
                  hstate <= H_LENGTH;
                end
              end

              H_LENGTH: begin
                hb_bits <= hb_bits - 4'd1;
                acc <= length_value[14:0];
                bits_left <= bits_left - 5'd1;
                if (bits_left == 5'd1) begin
                  pass_we <= 1'b1;
                  pass_waddr <= pass_index;
                  pass_wdata <= length_value;
                  pass_index <= pass_index + 9'd1;
                  acc <= '0;
                  bits_left <= lblock;
                  passes_left <= passes_left - 6'd1;
                  if (passes_left == 6'd1)
                    finish_block(1'b1);
                end
              end

              default: begin
                cb <= cb + 4'd1;
                hstate <= H_INCLUDE;
                if (!four_blocks || band_block == 2'd3) begin
                  band_block <= '0;
                  band <= band + 2'd1;
                  include_root <= '0;
                  zero_root_known <= 1'b0;
                  zero_root <= '0;
                  if (packet_r == 2'd0 || band == 2'd2)
                    state <= S_ALIGN;
                end else
                  band_block <= band_block + 2'd1;
              end
            endcase
          end
        end

        S_ALIGN: begin
          if (!hb_ff) begin
            hb_bits <= '0;
            block_total <= packet_r == 2'd0 ? 4'd1 : packet_r == 2'd3 ? 4'd12 : 4'd3;
            start_marker(EXPECT_EPH, 2'd0);
          end else if (!dec_valid) begin
            if (exhausted) begin
              resume <= S_ALIGN;
              state <= S_NEXT;
            end
          end else begin
            if (dec_erased)
              fail(ERR_ERASED, 1'b0, 1'b1);
            else if (dec_data[7])
              fail(ERR_PACKET_HEADER, 1'b1, 1'b1);
            else
              hb_ff <= 1'b0;
          end
        end

        // PACKET BODY
        S_BLOCK: begin
          if (cb == block_total) begin
            state <= S_PUBLISH_WAIT;
          end else if (ra_free) begin
            ra_valid_q <= 1'b1;
            ra_addr_q <= record_addr(tile_counter, packet_base(packet_r) + 5'(cb), 5'd0);
            ra_data_q <= {1'b1, 1'b0, block_passes[cb], 1'b0, block_zbp[cb], 2'b00,
                          start_slot, start_off};
            block_seq[cb] <= start_seq;
            block_np <= block_passes[cb];
            pass_number <= '0;
            if (block_passes[cb] == 6'd0)
              cb <= cb + 4'd1;
            else begin
              pass_raddr <= pass_index;
              state <= S_PASS_READ;
            end
          end
        end

        S_PASS_READ: state <= S_PASS_LOAD;

        S_PASS_LOAD: begin
          last_pass_q <= pass_number == block_np - 6'd1;
          pass_length <= pass_rdata;
          pass_rest <= pass_rdata;
          pass_erased <= 1'b0;
          state <= S_PASS_ADVANCE;
        end

        S_PASS_ADVANCE: begin
          if (pass_rest == 16'd0) begin
            state <= S_PASS_WRITE;
          end else if (truncated) begin
            pass_erased <= 1'b1;
            state <= S_PASS_WRITE;
          end else if (avail == 11'd0) begin
            resume <= S_PASS_SETTLE;
            state <= S_NEXT;
          end else if (pass_rest <= 16'(avail)) begin
            cur_off <= cur_off + pass_rest[10:0];
            pass_erased <= pass_erased || cur_lost;
            pass_rest <= '0;
            state <= S_PASS_WRITE;
          end else begin
            cur_off <= cur_len;
            pass_erased <= pass_erased || cur_lost;
            pass_rest <= pass_rest - 16'(avail);
            state <= S_PASS_SETTLE;
          end
        end

        S_PASS_SETTLE: state <= S_PASS_ADVANCE;

        S_PASS_WRITE: begin
          if (!pass_number[0] && !last_pass) begin
            pair_high <= pass_field;
            pass_number <= pass_number + 6'd1;
            pass_index <= pass_index + 9'd1;
            pass_raddr <= pass_index + 9'd1;
            state <= S_PASS_READ;
          end else if (ra_free) begin
            ra_valid_q <= 1'b1;
            ra_addr_q <= record_addr(tile_counter, packet_base(packet_r) + 5'(cb),
                                     5'd1 + 5'(pass_number[5:1]));
            ra_data_q <= pass_number[0] ? {pair_high, pass_field} : {pass_field, 18'd0};
            pass_index <= pass_index + 9'd1;
            if (last_pass) begin
              cb <= cb + 4'd1;
              state <= S_BLOCK;
            end else begin
              pass_number <= pass_number + 6'd1;
              pass_raddr <= pass_index + 9'd1;
              state <= S_PASS_READ;
            end
          end
        end

        // PUBLISH
        S_PUBLISH_WAIT: begin
          cb <= '0;
          if (ra_idle)
            state <= S_PUBLISH;
        end

        // The packet ends only once its last event has been taken, because
        // the hold leaves packet_seq then and a waiting block may start there.
        S_PUBLISH: begin
          if (cb == block_total && ev_free) begin
            packet_mask[packet_r] <= 1'b1;
            last_nsop <= packet_r;
            nsop_any <= 1'b1;
            in_packet <= 1'b0;
            truncated <= 1'b0;
            pf_restart <= 1'b1;
            if (packet_r == 2'd3)
              start_marker(EXPECT_SOT_EOC, 2'd0);
            else
              start_marker(EXPECT_SOP, packet_r + 2'd1);
          end else if (cb != block_total && ev_free) begin
            ev_valid_q <= 1'b1;
            ev_tile_close <= 1'b0;
            ev_entry <= tile_counter;
            ev_block <= packet_base(packet_r) + 5'(cb);
            ev_sequence <= block_seq[cb];
            cb <= cb + 4'd1;
          end
        end

        // TILE RELEASE
        S_RELEASE: begin
          release_block <= '0;
          if (tile_open) begin
            tile_open <= 1'b0;
            release_tile <= open_tile;
            release_mask <= packet_mask;
            release_header <= tile_header_error;
            release_received <= 1'b1;
            state <= S_RELEASE_LOST;
          end else if (next_tile < release_target) begin
            release_tile <= next_tile;
            release_mask <= '0;
            release_header <= 1'b0;
            release_received <= 1'b0;
            next_tile <= next_tile + 6'd1;
            state <= S_RELEASE_LOST;
          end else
            state <= S_RELEASE_DONE;
        end

        S_RELEASE_LOST: begin
          if (release_block == 5'd19)
            state <= S_RELEASE_EVENT;
          else if (release_mask[packet_of(release_block)])
            release_block <= release_block + 5'd1;
          else if (ra_free) begin
            ra_valid_q <= 1'b1;
            ra_addr_q <= record_addr(tile_counter, release_block, 5'd0);
            ra_data_q <= {2'b11, 34'd0};
            release_block <= release_block + 5'd1;
          end
        end

        S_RELEASE_EVENT: begin
          if (ev_free) begin
            ev_valid_q <= 1'b1;
            ev_tile_close <= 1'b1;
            ev_entry <= tile_counter;
            ev_frame <= frame_num;
            ev_tile <= release_tile;
            ev_tiles_wide <= grid_w;
            ev_tiles_high <= grid_h;
            ev_header_error <= release_header;
            ev_last_of_frame <= release_tile == tile_count - 6'd1;
            ev_closed_by_loss <= release_tile == tile_count - 6'd1 && !release_received;
            tile_counter <= tile_counter + 7'd1;
            state <= S_RELEASE;
          end
        end

        S_RELEASE_DONE: begin
          case (action)
            ACT_OPEN_SOT: begin
              open_tile_at(sot_isot);
              start_marker(EXPECT_SOP, 2'd0);
            end
            ACT_OPEN_SOP: begin
              open_tile_at(place_tile);
              start_packet();
            end
            ACT_CLOSE_SKIP: begin
              frame_open <= 1'b0;
              state <= S_SKIP;
            end
            ACT_BREAK: begin
              open_frame(tok_frame);
              enter_token();
              tok_ready <= 1'b1;
              if (tok_first)
                start_marker(EXPECT_SOC, 2'd0);
              else begin
                strict <= 1'b0;
                seg_active <= 1'b0;
                match <= M_IDLE;
                resync_pulse <= 1'b1;
                state <= S_MARK;
              end
            end
            ACT_FRAME_END: begin
              frame_open <= 1'b0;
              tok_ready <= 1'b1;
              resume <= S_MARK;
              state <= S_NEXT;
            end
            // A frame known only from its frame end began without its first
            // slot, which counts a resync as any such frame does.
            ACT_FRAME_END_LATER: begin
              open_frame(tok_frame);
              resync_pulse <= 1'b1;
              start_release(grid_tiles(valid_w, valid_h), ACT_FRAME_END_EMPTY);
            end
            ACT_FRAME_END_EMPTY: begin
              frame_open <= 1'b0;
              tok_ready <= 1'b1;
              resume <= S_MARK;
              state <= S_NEXT;
            end
            default: end_stream();
          endcase
        end

        // The segment keeps holding its slot until the seek has moved there.
        S_SEEK: begin
          match <= M_IDLE;
          seg_active <= 1'b0;
          pf_restart <= 1'b1;
          state <= S_MARK;
          if (seek_here)
            cur_off <= seg_off;
          else if (seek_prev) begin
            back_valid <= 1'b1;
            back_lost <= cur_lost;
            back_seq <= cur_seq;
            back_slot <= cur_slot;
            back_len <= cur_len;
            back_tile <= cur_tile;
            cur_lost <= prev_lost;
            cur_seq <= prev_seq;
            cur_slot <= prev_slot;
            cur_len <= prev_len;
            cur_tile <= prev_tile;
            cur_off <= seg_off;
            prev_valid <= 1'b0;
          end
        end

        default: state <= S_NEXT;
      endcase
    end
  end

endmodule
