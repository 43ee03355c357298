// Bit stream of one pass segment for the MQ and raw paths, with the termination checks.
module t1_stream (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        seg_start,
  input  logic        seg_raw,
  input  logic [15:0] seg_length,

  input  logic        in_valid,      // next byte of the queue
  input  logic [7:0]  in_byte,
  input  logic        in_erased,
  input  logic        in_marker,     // in_byte is above 0x8F
  output logic        in_pop,

  input  logic        consume_raw,   // one raw bit, taken at once
  input  logic [3:0]  consume_mq,    // bits of an MQ decode, taken next cycle

  output logic [15:0] bits_top,
  output logic        carry_valid,   // a carry among the top 16 bits
  output logic [3:0]  carry_at,      // its distance from the top
  output logic        fill_decode,   // at least 15 bits, enough for any MQ decode
  output logic        fill_any,
  output logic [15:0] left,          // segment bytes not yet taken from the queue

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] c_high,        // only the top eight bits take part in the check
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        check_ready,
  output logic        mq_ok,
  output logic        raw_ok,
  output logic        erased_seen
);

  // GROUPS
  // A group is the run of stream bits one byte load brings in: eight bits,
  // or seven after an 0xFF byte, or eight ones for an MQ fill.
  typedef struct packed {
    logic [7:0] bits;
    logic       size7;
    logic       carry;
    logic       counted;         // moves BP in an MQ segment, any group in a raw one
    logic       flagged;         // an MQ fill, or a raw stuffing bit of one
  } group_t;

  // FORMATION
  logic        raw_q;
  logic [15:0] remaining_q;     // segment bytes not yet taken
  logic        beyond_q;        // no segment byte left
  logic        first_q;
  logic        prev_ff_q;
  logic        marker_q;
  logic        erased_q;

  group_t      formed;
  logic        form_ok;
  logic        form_pop;
  logic        form_marker;
  logic [7:0]  value;

  always_comb begin
    value = beyond_q ? 8'hFF : in_byte;
    formed = '0;
    form_ok = beyond_q | in_valid;
    form_pop = ~beyond_q;
    form_marker = marker_q;
    formed.bits = value;
    if (raw_q) begin
      formed.counted = 1'b1;
      if (!first_q && prev_ff_q) begin
        formed.bits = {value[6:0], 1'b0};
        formed.size7 = 1'b1;
        formed.flagged = value[7];
      end
    end else if (first_q) begin
      formed.flagged = beyond_q;
    end else if (marker_q || prev_ff_q) begin
      if (marker_q || beyond_q || (in_valid && in_marker)) begin
        form_ok = 1'b1;
        form_pop = 1'b0;
        form_marker = 1'b1;
        formed.bits = 8'hFF;
        formed.flagged = 1'b1;
      end else begin
        formed.bits = {value[6:0], 1'b0};
        formed.size7 = 1'b1;
        formed.carry = value[7];
        formed.counted = 1'b1;
      end
    end else begin
      formed.flagged = beyond_q;
      formed.counted = 1'b1;
    end
  end

  // GROUP QUEUE
  group_t      queue_q [2];
  logic [1:0]  queued_q;
  logic        queue_read_q;
  logic        queue_write_q;
  group_t      head;
  logic        take;
  logic        form_go;

  assign form_go = form_ok && queued_q != 2'd2 && !seg_start;
  assign in_pop  = form_go && form_pop;
  assign head    = queue_q[queue_read_q];

  // BUFFER
  // An MQ decode takes its bits from the top of the buffer, and the buffer
  // moves by that count one cycle later, before the next decode can look.
  // A raw bit moves it at once. It arrives late in the cycle, so every result
  // is formed for the MQ shift alone and then moved by the raw bit. A raw
  // segment has no MQ shift, and a group is only taken into 24 or 25 bits, so
  // the moved result is the one the raw bit would have given.
  logic [31:0] data_q;
  logic [5:0]  fill_q;
  logic [3:0]  pending_q;
  logic [5:0]  take_size;
  logic [5:0]  room;             // bits after the MQ shift, never below zero

  always_comb begin
    take_size = head.size7 ? 6'd7 : 6'd8;
    room  = fill_q - 6'(pending_q);
    take  = queued_q != 0 && (head.size7 ? room <= 6'd25 : room <= 6'd24);
  end

  function automatic logic [31:0] at_place(logic [7:0] bits, logic [5:0] at);
    return 32'({bits, 24'h0} >> at);
  endfunction

  assign bits_top  = data_q[31:16];

  logic [31:0] data_mq;
  logic [5:0]  fill_mq;
  logic [31:0] data_next;
  logic [5:0]  fill_next;
  logic        fill_decode_q;
  logic        fill_any_q;
  // The fill flags compare the room before the group is added, so no adder
  // sits in front of the compare.
  logic        decode_if0;
  logic        decode_if1;
  logic        flag_decode;
  logic        flag_any;

  always_comb begin
    data_mq     = (data_q << pending_q) | (take ? at_place(head.bits, room) : 32'h0);
    fill_mq     = room + (take ? take_size : 6'd0);
    decode_if0  = take ? (head.size7 ? room >= 6'd8 : room >= 6'd7) : room >= 6'd15;
    decode_if1  = take ? (head.size7 ? room >= 6'd9 : room >= 6'd8) : room >= 6'd16;
    data_next   = consume_raw ? {data_mq[30:0], 1'b0} : data_mq;
    fill_next   = consume_raw ? fill_mq - 6'd1 : fill_mq;
    flag_decode = consume_raw ? decode_if1 : decode_if0;
    flag_any    = take || (consume_raw ? room > 6'd1 : room != 0);
  end
  assign fill_decode = fill_decode_q;
  assign fill_any    = fill_any_q;
  assign left        = remaining_q;
  assign erased_seen = erased_q;

  // STARTED GROUPS
  // A group counts for the checks once its first bit has been read. Tags of
  // the groups still unread wait oldest first, and 32 bits hold no more than
  // four groups of seven or eight bits. An MQ shift of up to 15 bits can start
  // two of them, a raw bit one.
  typedef struct packed {
    logic size7;
    logic carry;
    logic counted;
    logic flagged;
  } tag_t;

  tag_t        unread_q [4];
  logic [2:0]  unread_count_q;
  logic [2:0]  rest_q;           // unread bits of the last group started
  logic [4:0]  ahead_q;          // counted groups not started less bytes not taken
  logic [2:0]  fills_q;          // fills started, held at 4
  logic        stuffed_q;

  tag_t        unread_next [4];
  tag_t        oldest;           // the unread tags by age, for field selects
  tag_t        second;
  /* verilator lint_off UNUSEDSIGNAL */
  tag_t        third;            // only its carry is read
  /* verilator lint_on UNUSEDSIGNAL */

  assign oldest = unread_q[0];
  assign second = unread_q[1];
  assign third  = unread_q[2];
  tag_t        arriving;
  logic [2:0]  kept;             // unread tags left after this cycle's starts
  logic        start_first;
  logic        start_second;
  logic [4:0]  after_first;
  logic [4:0]  after_second;
  logic [4:0]  after_both;
  logic [2:0]  rest_next;
  logic [1:0]  fills_now;
  logic [1:0]  counted_now;
  logic [4:0]  ahead_next;

  // The MQ shift comes from a register. The raw bit arrives late in the
  // cycle, so its one-step update is formed apart and selected last.
  always_comb begin
    after_first  = 5'(rest_q) - 5'(pending_q);
    after_second = after_first + (oldest.size7 ? 5'd7 : 5'd8);
    after_both   = after_second + (second.size7 ? 5'd7 : 5'd8);
    start_first  = consume_raw ? rest_q == 0 : after_first[4];
    start_second = !consume_raw && after_first[4] && after_second[4];
    if (consume_raw)
      rest_next  = rest_q != 0 ? rest_q - 3'd1 : oldest.size7 ? 3'd6 : 3'd7;
    else
      rest_next  = 3'(!after_first[4] ? after_first : !after_second[4] ? after_second : after_both);
    fills_now    = 2'(start_first && oldest.flagged) + 2'(start_second && second.flagged);
    counted_now  = 2'(start_first && oldest.counted) + 2'(start_second && second.counted);

    // The byte taken and the groups started arrive late, so they only select.
    case ({in_pop, counted_now})
      3'b100:  ahead_next = ahead_q + 5'd1;
      3'b001,
      3'b110:  ahead_next = ahead_q - 5'd1;
      3'b010,
      3'b111:  ahead_next = ahead_q - 5'd2;
      3'b011:  ahead_next = ahead_q - 5'd3;
      default: ahead_next = ahead_q;
    endcase

    arriving.size7   = head.size7;
    arriving.carry   = head.carry;
    arriving.counted = head.counted;
    arriving.flagged = head.flagged;
    kept = unread_count_q - 3'(start_first) - 3'(start_second);
    for (int i = 0; i < 4; i++) begin
      if (start_second)
        unread_next[i] = i < 2 ? unread_q[i + 2] : '0;
      else if (start_first)
        unread_next[i] = i < 3 ? unread_q[i + 1] : '0;
      else
        unread_next[i] = unread_q[i];
    end
    for (int i = 0; i < 4; i++)
      if (take && kept == 3'(i)) unread_next[i] = arriving;
  end

  // CARRIES
  // A carry sits on the first bit of a group after 0xFF and leaves when that
  // bit is read. A carry of the second unread group lies 7 to 15 bits down,
  // and one of the third group can only be at 15, after a seven-bit group
  // and 0xFF.
  always_comb begin
    carry_valid = oldest.carry || second.carry ||
                  (third.carry && rest_q == 0 && oldest.size7);
    carry_at    = oldest.carry ? 4'(rest_q) :
                  second.carry ? 4'(rest_q) + (oldest.size7 ? 4'd7 : 4'd8) : 4'd15;
  end

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_q          <= 1'b0;
      remaining_q    <= '0;
      beyond_q       <= 1'b1;
      first_q        <= 1'b1;
      prev_ff_q      <= 1'b0;
      marker_q       <= 1'b0;
      erased_q       <= 1'b0;
      queued_q       <= '0;
      queue_read_q   <= 1'b0;
      queue_write_q  <= 1'b0;
      data_q         <= '0;
      fill_q         <= '0;
      fill_decode_q  <= 1'b0;
      fill_any_q     <= 1'b0;
      pending_q      <= '0;
      rest_q         <= '0;
      ahead_q        <= '0;
      fills_q        <= '0;
      stuffed_q      <= 1'b0;
      for (int i = 0; i < 2; i++) queue_q[i] <= '0;
      for (int i = 0; i < 4; i++) unread_q[i] <= '0;
      unread_count_q <= '0;
    end else if (seg_start) begin
      raw_q          <= seg_raw;
      remaining_q    <= seg_length;
      beyond_q       <= seg_length == 0;
      first_q        <= 1'b1;
      prev_ff_q      <= 1'b0;
      marker_q       <= 1'b0;
      erased_q       <= 1'b0;
      queued_q       <= '0;
      queue_read_q   <= 1'b0;
      queue_write_q  <= 1'b0;
      data_q         <= '0;
      fill_q         <= '0;
      fill_decode_q  <= 1'b0;
      fill_any_q     <= 1'b0;
      pending_q      <= '0;
      rest_q         <= '0;
      ahead_q        <= '0;
      fills_q        <= '0;
      stuffed_q      <= 1'b0;
      for (int i = 0; i < 4; i++) unread_q[i] <= '0;
      unread_count_q <= '0;
    end else begin
      // Formation
      if (form_go) begin
        first_q <= 1'b0;
        marker_q <= form_marker;
        if (form_pop) begin
          remaining_q <= remaining_q - 16'd1;
          beyond_q <= remaining_q == 16'd1;
          prev_ff_q <= value == 8'hFF;
          if (in_erased) erased_q <= 1'b1;
        end else if (!form_marker) begin
          prev_ff_q <= 1'b1;
        end
      end

      // Queue
      if (form_go) begin
        queue_q[queue_write_q] <= formed;
        queue_write_q <= !queue_write_q;
      end
      if (take) queue_read_q <= !queue_read_q;
      queued_q <= queued_q - 2'(take) + 2'(form_go);

      // Buffer
      pending_q <= consume_mq;
      data_q    <= data_next;
      fill_q    <= fill_next;
      fill_decode_q <= flag_decode;
      fill_any_q    <= flag_any;

      // Started groups
      for (int i = 0; i < 4; i++) unread_q[i] <= unread_next[i];
      unread_count_q <= kept + 3'(take);
      rest_q      <= rest_next;
      if (!ahead_q[4]) ahead_q <= ahead_next;
      fills_q     <= fills_q + 3'(fills_now) > 3'd4 ? 3'd4 : fills_q + 3'(fills_now);
      if (start_first && oldest.flagged) stuffed_q <= 1'b1;
    end
  end

  // CHECKS
  // The check compares the counted groups started with the segment length.
  // Their difference is the bytes not yet taken plus ahead_q, and none of
  // these moves while the check waits. Before the last byte is taken the
  // difference is at least one, and in a raw segment with 16 bits in the
  // buffer at least three, so the exact value is only needed after that. Once
  // ahead_q is negative no byte is left to take, and it is held there.
  logic       none_left;
  logic       one_left;
  logic       overrun;

  assign none_left = beyond_q && ahead_q == 0;
  assign one_left  = beyond_q && ahead_q == 5'd1;
  assign overrun   = ahead_q[4];

  logic [3:0] ready_q;
  logic [7:0] window;            // the top CT bits, or all eight when CT is 0
  logic       high_zero;
  logic       pad_match;         // unread bits follow 0101...
  logic       mq_pass;
  logic       raw_pass;

  always_comb begin
    for (int i = 0; i < 8; i++) window[7 - i] = rest_q == 0 || 3'(i) < rest_q;
    high_zero = (c_high[15:8] & window) == 0;
    pad_match = ((data_q[31:25] ^ 7'b0101010) & window[7:1]) == 0;
    mq_pass = none_left && high_zero &&
              (rest_q == 0 ? fills_q == 3'd1 || fills_q == 3'd2 : fills_q == 3'd2 || fills_q == 3'd3);

    if (stuffed_q || overrun)
      raw_pass = 1'b0;
    else if (rest_q != 0)
      raw_pass = none_left && pad_match;
    // A raw group has seven bits exactly when the group before it is 0xFF,
    // and it is 0x2A when they read 0101010 with a clear stuffing bit.
    else if (oldest.size7)
      raw_pass = one_left && pad_match && !oldest.flagged;
    else
      raw_pass = none_left;
  end

  // The check is ready five cycles after the buffer holds 16 bits with no
  // shift pending, unless a new segment starts in between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q     <= '0;
      mq_ok       <= 1'b0;
      raw_ok      <= 1'b0;
      check_ready <= 1'b0;
    end else begin
      ready_q     <= {ready_q[2:0], fill_q >= 6'd16 && pending_q == 0} & {4{!seg_start}};
      mq_ok       <= mq_pass;
      raw_ok      <= raw_pass;
      check_ready <= ready_q[3] && !seg_start;
    end
  end

endmodule
