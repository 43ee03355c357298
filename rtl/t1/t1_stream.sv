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

  input  logic [15:0] c_high,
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
    logic [3:0] size;
    logic       carry;
    logic       is_fill;
    logic       moves_bp;
    logic       stuff_error;
    logic       is_ff;
    logic       is_2a;
  } group_t;


  // FORMATION
  logic        raw_q;
  logic [15:0] length_q;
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
  logic        beyond;
  logic [7:0]  value;

  always_comb begin
    beyond = beyond_q;
    value = beyond ? 8'hFF : in_byte;
    formed = '0;
    formed.is_ff = value == 8'hFF;
    formed.is_2a = ~beyond & (in_byte == 8'h2A);
    form_ok = beyond | in_valid;
    form_pop = ~beyond;
    form_marker = marker_q;
    formed.bits = value;
    formed.size = 4'd8;
    if (raw_q) begin
      if (!first_q && prev_ff_q) begin
        formed.bits = {value[6:0], 1'b0};
        formed.size = 4'd7;
        formed.stuff_error = value[7];
      end
    end else if (first_q) begin
      formed.is_fill = beyond;
    end else if (marker_q || prev_ff_q) begin
      if (marker_q || beyond || (in_valid && in_marker)) begin
        form_ok = 1'b1;
        form_pop = 1'b0;
        form_marker = 1'b1;
        formed.bits = 8'hFF;
        formed.is_fill = 1'b1;
      end else begin
        formed.bits = {value[6:0], 1'b0};
        formed.size = 4'd7;
        formed.carry = value[7];
        formed.moves_bp = 1'b1;
      end
    end else begin
      formed.is_fill = beyond;
      formed.moves_bp = 1'b1;
    end
  end

  // GROUP QUEUE
  group_t      queue_q [2];
  logic [1:0]  queued_q;
  logic        take;
  logic        form_go;

  assign form_go = form_ok && queued_q != 2'd2 && !seg_start;
  assign in_pop  = form_go && form_pop;

  // BUFFER
  // An MQ decode takes its bits from the top of the buffer, and the buffer
  // moves by that count one cycle later, before the next decode can look.
  // A raw bit moves it at once.
  logic [31:0] data_q;
  logic [5:0]  fill_q;
  logic [3:0]  pending_q;
  logic [3:0]  shift;
  logic [5:0]  place;
  logic [5:0]  base;             // place before a raw bit is taken

  always_comb begin
    // The room test leaves out a raw bit taken this cycle, so it needs no
    // input of this cycle.
    shift = pending_q | 4'(consume_raw);
    place = fill_q - 6'(shift);
    base  = fill_q - 6'(pending_q);
    take  = queued_q != 0 && fill_q <= 6'(6'd32 - 6'(queue_q[0].size)) + 6'(pending_q);
  end

  function automatic logic [31:0] at_place(logic [7:0] bits, logic [5:0] at);
    return 32'({bits, 24'h0} >> at);
  endfunction

  assign bits_top  = data_q[31:16];

  // CARRIES
  // A carry sits on the first bit of a group after 0xFF, so carries are at
  // least 15 bits apart and the buffer holds at most three. Each is kept as
  // its distance from the top of the buffer, and only the oldest can leave in
  // one cycle.
  logic [2:0]      carry_valid_q;
  logic [2:0][5:0] carry_pos_q;
  logic [2:0]      carry_valid_next;
  logic [2:0][5:0] carry_pos_next;

  always_comb begin
    logic [2:0][5:0] moved;
    for (int i = 0; i < 3; i++) moved[i] = carry_pos_q[i] - 6'(pending_q);
    if (carry_valid_q[0] && carry_pos_q[0] < 6'(pending_q)) begin
      carry_valid_next = {1'b0, carry_valid_q[2:1]};
      carry_pos_next   = {6'd0, moved[2], moved[1]};
    end else begin
      carry_valid_next = carry_valid_q;
      carry_pos_next   = moved;
    end
    if (take && queue_q[0].carry) begin
      if (!carry_valid_next[0]) begin
        carry_valid_next[0] = 1'b1;
        carry_pos_next[0]   = base;
      end else if (!carry_valid_next[1]) begin
        carry_valid_next[1] = 1'b1;
        carry_pos_next[1]   = base;
      end else begin
        carry_valid_next[2] = 1'b1;
        carry_pos_next[2]   = base;
      end
    end

    // A decode takes at most 15 bits, so only the oldest carry can count.
    carry_valid = carry_valid_q[0] && carry_pos_q[0] < 6'd16;
    carry_at    = 4'(carry_pos_q[0]);
  end

  logic [5:0] fill_next;
  logic       fill_decode_q;
  logic       fill_any_q;
  // The fill flags compare the place before the group is added, so no adder
  // sits in front of the compare.
  logic size7;
  logic flag_decode;
  logic flag_any;
  assign size7       = queue_q[0].size == 4'd7;
  assign fill_next   = place + (take ? 6'(queue_q[0].size) : 6'd0);
  assign flag_decode = take ? (size7 ? place >= 6'd8 : place >= 6'd7) : place >= 6'd15;
  assign flag_any    = take || place != 0;
  assign fill_decode = fill_decode_q;
  assign fill_any    = fill_any_q;
  assign left      = remaining_q;
  assign erased_seen = erased_q;

  // COUNTS FOR THE CHECKS
  // Groups in the buffer whose first bit is still unread are the latest ones
  // inserted, so the checks subtract their tags from the running counts.
  typedef struct packed {
    logic [3:0] size;
    logic       is_fill;
    logic       moves_bp;
    logic       stuff_error;
    logic       is_ff;
    logic       is_2a;
  } tag_t;

  tag_t        history_q [6];
  logic [16:0] moves_count_q;
  logic [16:0] groups_count_q;
  logic [7:0]  fills_count_q;
  logic [2:0]  stuff_count_q;

  // The tag keeps only what the checks count.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic tag_t tag_of(group_t g);
    return '{size: g.size, is_fill: g.is_fill, moves_bp: g.moves_bp, stuff_error: g.stuff_error,
             is_ff: g.is_ff, is_2a: g.is_2a};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_q          <= 1'b0;
      length_q       <= '0;
      remaining_q    <= '0;
      beyond_q       <= 1'b1;
      first_q        <= 1'b1;
      prev_ff_q      <= 1'b0;
      marker_q       <= 1'b0;
      erased_q       <= 1'b0;
      queued_q       <= '0;
      data_q         <= '0;
      carry_valid_q  <= '0;
      carry_pos_q    <= '0;
      fill_q         <= '0;
      fill_decode_q  <= 1'b0;
      fill_any_q     <= 1'b0;
      pending_q      <= '0;
      moves_count_q  <= '0;
      groups_count_q <= '0;
      fills_count_q  <= '0;
      stuff_count_q  <= '0;
      for (int i = 0; i < 2; i++) queue_q[i] <= '0;
      for (int i = 0; i < 6; i++) history_q[i] <= '0;
    end else if (seg_start) begin
      raw_q          <= seg_raw;
      length_q       <= seg_length;
      remaining_q    <= seg_length;
      beyond_q       <= seg_length == 0;
      first_q        <= 1'b1;
      prev_ff_q      <= 1'b0;
      marker_q       <= 1'b0;
      erased_q       <= 1'b0;
      queued_q       <= '0;
      data_q         <= '0;
      carry_valid_q  <= '0;
      carry_pos_q    <= '0;
      fill_q         <= '0;
      fill_decode_q  <= 1'b0;
      fill_any_q     <= 1'b0;
      pending_q      <= '0;
      moves_count_q  <= '0;
      groups_count_q <= '0;
      fills_count_q  <= '0;
      stuff_count_q  <= '0;
      for (int i = 0; i < 6; i++) history_q[i] <= '0;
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
      if (take) queue_q[0] <= queue_q[1];
      if (form_go) queue_q[take ? 1'(queued_q - 2'd1) : 1'(queued_q)] <= formed;
      queued_q <= queued_q - 2'(take) + 2'(form_go);

      // Buffer
      pending_q <= consume_mq;
      // An MQ pass never takes raw bits, and a raw pass has no pending shift
      // and inserts no group past the buffer end, so the raw bit can shift
      // last and stays off the insertion path.
      data_q    <= ((data_q << pending_q) | (take ? at_place(queue_q[0].bits, base) : 32'h0))
                   << consume_raw;
      carry_valid_q <= carry_valid_next;
      carry_pos_q   <= carry_pos_next;
      fill_q    <= fill_next;
      fill_decode_q <= flag_decode;
      fill_any_q    <= flag_any;

      // Counts
      if (take) begin
        for (int i = 5; i >= 1; i--) history_q[i] <= history_q[i-1];
        history_q[0] <= tag_of(queue_q[0]);
        moves_count_q <= moves_count_q + 17'(queue_q[0].moves_bp);
        if (groups_count_q < 17'h1FFF0) groups_count_q <= groups_count_q + 17'd1;
        if (fills_count_q < 8'd250) fills_count_q <= fills_count_q + 8'(queue_q[0].is_fill);
        if (stuff_count_q < 3'd6) stuff_count_q <= stuff_count_q + 3'(queue_q[0].stuff_error);
      end
    end
  end

  // CHECKS
  // Four register stages, because the counts over the buffer are slow. The
  // buffer only gains groups while the check waits, which leaves every count
  // unchanged.
  tag_t        snap_q [6];
  logic [5:0]  snap_fill_q;
  logic [7:0]  snap_top_q;
  logic [16:0] moves_snap_q;
  logic [16:0] groups_snap_q;
  logic [7:0]  fills_snap_q;
  logic [2:0]  stuff_snap_q;
  logic        ready1_q;

  logic [5:0]  prefix_q [7];      // bits of the newest i groups
  logic        ready2_q;

  logic [2:0]  unread_q;
  logic [5:0]  remain_q;         // CT of the MQ decoder, unread bits of the raw byte
  logic        ready3_q;

  logic [16:0] bp_q;
  logic [7:0]  fills_q;
  logic [16:0] loaded_q;
  logic        stuffed_q;
  logic        last_ff_q;
  logic        next_2a_q;
  logic [5:0]  remain4_q;
  logic [7:0]  top4_q;
  logic        ready4_q;

  // Later stages read the snapshot, which stays valid while they run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 6; i++) snap_q[i] <= '0;
      for (int i = 0; i < 7; i++) prefix_q[i] <= '0;
      snap_fill_q   <= '0;
      snap_top_q    <= '0;
      moves_snap_q  <= '0;
      groups_snap_q <= '0;
      fills_snap_q  <= '0;
      stuff_snap_q  <= '0;
      ready1_q      <= 1'b0;
      ready2_q      <= 1'b0;
      unread_q      <= '0;
      remain_q      <= '0;
      ready3_q      <= 1'b0;
      bp_q          <= '0;
      fills_q       <= '0;
      loaded_q      <= '0;
      stuffed_q     <= 1'b0;
      last_ff_q     <= 1'b0;
      next_2a_q     <= 1'b0;
      remain4_q     <= '0;
      top4_q        <= '0;
      ready4_q      <= 1'b0;
    end else begin
      // Snapshot, once the last shift has been applied
      for (int i = 0; i < 6; i++) snap_q[i] <= history_q[i];
      snap_fill_q   <= fill_q;
      snap_top_q    <= data_q[31:24];
      moves_snap_q  <= moves_count_q;
      groups_snap_q <= groups_count_q;
      fills_snap_q  <= fills_count_q;
      stuff_snap_q  <= stuff_count_q;
      ready1_q      <= fill_q >= 6'd16 && pending_q == 0 && !seg_start;

      // Prefix sums of group sizes
      prefix_q[0] <= '0;
      for (int i = 1; i < 7; i++) begin
        logic [5:0] sum;
        sum = '0;
        for (int j = 0; j < i; j++) sum += 6'(snap_q[j].size);
        prefix_q[i] <= sum;
      end
      ready2_q <= ready1_q && !seg_start;

      // Unread groups and the rest of the current one
      begin
        logic [2:0] count;
        count = '0;
        for (int i = 1; i < 6; i++)
          if (prefix_q[i] <= snap_fill_q && snap_q[i-1].size != 0) count = 3'(i);
        unread_q <= count;
        remain_q <= snap_fill_q - prefix_q[count];
      end
      ready3_q <= ready2_q && !seg_start;

      // Started groups
      begin
        logic [2:0] moves_unread;
        logic [2:0] fills_unread;
        logic [2:0] stuff_unread;
        moves_unread = '0;
        fills_unread = '0;
        stuff_unread = '0;
        for (int i = 0; i < 5; i++)
          if (i < 32'(unread_q)) begin
            moves_unread += 3'(snap_q[i].moves_bp);
            fills_unread += 3'(snap_q[i].is_fill);
            stuff_unread += 3'(snap_q[i].stuff_error);
          end
        bp_q      <= moves_snap_q - 17'(moves_unread);
        fills_q   <= fills_snap_q - 8'(fills_unread);
        loaded_q  <= groups_snap_q - 17'(unread_q);
        stuffed_q <= stuff_snap_q != 3'(stuff_unread);
        last_ff_q <= snap_q[unread_q].is_ff;
        next_2a_q <= unread_q != 0 && remain_q == 0 && snap_q[unread_q - 3'd1].is_2a;
        remain4_q <= remain_q;
        top4_q    <= snap_top_q;
        ready4_q  <= ready3_q && !seg_start;
      end
    end
  end

  logic [3:0] known;
  logic [1:0] fills_low;
  logic [7:0] pattern;
  logic [7:0] next_bits;
  logic       mq_pass;
  logic       raw_pass;

  always_comb begin
    known = remain4_q == 0 ? 4'd8 : 4'(remain4_q);
    fills_low = remain4_q == 0 ? 2'd1 : 2'd2;
    mq_pass = bp_q == {1'b0, length_q} &&
              (fills_q == 8'(fills_low) || fills_q == 8'(fills_low) + 8'd1) &&
              (c_high >> (5'd16 - 5'(known))) == 16'h0;

    pattern = 8'(8'h2A >> (4'd7 - 4'(remain4_q)));
    next_bits = 8'(top4_q >> (4'd8 - 4'(remain4_q)));
    if (stuffed_q || loaded_q > {1'b0, length_q})
      raw_pass = 1'b0;
    else if (remain4_q != 0)
      raw_pass = loaded_q == {1'b0, length_q} && remain4_q <= 6'd7 && next_bits == pattern;
    else if (loaded_q != 0 && last_ff_q)
      raw_pass = {1'b0, length_q} == loaded_q + 17'd1 && next_2a_q;
    else
      raw_pass = loaded_q == {1'b0, length_q};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mq_ok       <= 1'b0;
      raw_ok      <= 1'b0;
      check_ready <= 1'b0;
    end else begin
      mq_ok       <= mq_pass;
      raw_ok      <= raw_pass;
      check_ready <= ready4_q && !seg_start;
    end
  end

endmodule
