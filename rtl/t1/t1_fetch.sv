// Ring reader of one code-block, turning SRAM B words into a byte queue with parity checked.
module t1_fetch (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [9:0]  start_slot,
  input  logic [10:0] start_offset,
  input  logic        limit_valid,   // limit_bytes holds the block's byte count
  input  logic [21:0] limit_bytes,
  input  logic        stop,          // no new reads, drop what is queued

  output logic        b_req_valid,
  input  logic        b_req_ready,
  output logic [20:0] b_req_addr,
  input  logic        b_rsp_valid,
  input  logic [35:0] b_rsp_rdata,

  output logic        out_valid,
  output logic [7:0]  out_byte,
  output logic        out_erased,
  output logic        out_marker,    // byte above 0x8F
  input  logic        out_pop,
  output logic        parity_error,  // first byte of a word with a lane failing parity popped

  output logic        idle           // no read outstanding
);

  localparam int DEPTH = 16;

  // READ ISSUE
  logic        active_q;
  logic [9:0]  slot_q;
  logic [8:0]  word_q;
  logic [21:0] issued_q;       // bytes covered by the reads issued
  logic        issue_first_q;  // next word issued is the first
  logic [1:0]  first_skip_q;   // bytes of the first word ahead of the block
  logic [4:0]  outstanding_q;
  logic [4:0]  words_q;        // words in the FIFO
  logic        issue;
  logic        more;
  logic        more_q;         // issued_q below the limit of the last cycle
  logic [21:0] issue_step;

  // The compare is registered for both outcomes of this cycle's issue. While
  // the limit still grows, the older limit can only hold an issue back.
  assign issue_step = issue_first_q ? 22'(3'd4 - 3'(first_skip_q)) : 22'd4;
  assign more = !limit_valid || more_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) more_q <= 1'b1;
    else more_q <= issue ? issued_q + issue_step < limit_bytes : issued_q < limit_bytes;
  end

  assign b_req_valid = active_q && more && (6'(outstanding_q) + 6'(words_q) < 6'(DEPTH));
  // A slot is 384 words, three blocks of 128, so only the upper part needs an adder.
  assign b_req_addr = {14'({slot_q, 1'b0}) + 14'(slot_q) + 14'(word_q[8:7]), word_q[6:0]};
  assign issue = b_req_valid && b_req_ready;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      slot_q   <= '0;
      word_q   <= '0;
      issued_q <= '0;
      issue_first_q <= 1'b0;
      first_skip_q <= '0;
    end else if (start) begin
      active_q <= 1'b1;
      slot_q   <= start_slot;
      word_q   <= 9'(start_offset >> 2);
      issued_q <= '0;
      issue_first_q <= 1'b1;
      first_skip_q <= start_offset[1:0];
    end else if (stop) begin
      active_q <= 1'b0;
    end else if (issue) begin
      issued_q <= issued_q + issue_step;
      issue_first_q <= 1'b0;
      if (word_q == 9'd361) begin
        word_q <= '0;
        slot_q <= slot_q + 10'd1;
      end else begin
        word_q <= word_q + 9'd1;
      end
    end
  end

  // WORD FIFO
  // LUT RAM read at the registered pointer, so the late byte pop reaches only
  // register enables and never a RAM address. A word written in the last
  // cycle still waits one cycle when the queue holds nothing else, which
  // keeps the cycle count of the earlier block RAM queue.
  (* ram_style = "distributed" *) logic [35:0] fifo [DEPTH];
  logic [35:0] next_word;
  logic [3:0]  rd_next_q;      // rd_ptr_q + 1
  logic        fresh_q;        // a word was written in the last cycle
  logic [3:0]  wr_ptr_q;
  logic [3:0]  rd_ptr_q;
  logic        discard_q;      // responses of a stopped block are dropped
  logic        accept;

  assign accept = b_rsp_valid && !discard_q && !stop;

  // BYTE SELECT
  // The head word sits in a register and a lane pointer walks its bytes. Byte
  // i of a word is in lane 3 - i, with odd parity in the lane's bit 8.
  logic [35:0] head_q;
  logic [3:0]  head_marker_q;   // per lane, byte above 0x8F
  logic [3:0]  head_bad_q;      // per lane, parity fails
  logic        pop_q;           // a byte was popped in the last cycle
  logic [1:0]  pop_lane_q;      // its lane
  logic        pop_bad_q;       // a lane of its word fails parity
  logic        block_first_q;   // no byte of the block popped yet
  logic        head_valid_q;
  logic [1:0]  lane_q;          // next byte of the head word
  logic        head_done;
  logic        head_load;
  logic [8:0]  lane_bits;

  always_comb begin
    case (lane_q)
      2'd0: lane_bits = head_q[35:27];
      2'd1: lane_bits = head_q[26:18];
      2'd2: lane_bits = head_q[17:9];
      default: lane_bits = head_q[8:0];
    endcase
    head_done  = out_pop && lane_q == 2'd3;
    head_load  = (!head_valid_q || head_done) && words_q != 0 && !(words_q == 5'd1 && fresh_q);
  end

  always_ff @(posedge clk) begin
    if (accept) fifo[wr_ptr_q] <= b_rsp_rdata;
  end

  assign next_word = fifo[rd_ptr_q];

  assign out_valid  = head_valid_q;
  assign out_byte   = lane_bits[7:0];
  assign out_erased = ~^lane_bits;
  assign out_marker = head_marker_q[lane_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding_q <= '0;
      words_q       <= '0;
      wr_ptr_q      <= '0;
      rd_ptr_q      <= '0;
      rd_next_q     <= 4'd1;
      fresh_q       <= 1'b0;
      discard_q     <= 1'b0;
      head_q        <= '0;
      head_marker_q <= '0;
      head_bad_q    <= '0;
      pop_q         <= 1'b0;
      pop_lane_q    <= '0;
      pop_bad_q     <= 1'b0;
      block_first_q <= 1'b0;
      head_valid_q  <= 1'b0;
      lane_q        <= '0;
      parity_error  <= 1'b0;
    end else begin
      // A word is read when its first byte of the block is popped, which is
      // lane 0 or the block's first byte. The report is formed a cycle after
      // the pop, so that it adds only a register to the pop.
      pop_q        <= out_pop;
      pop_lane_q   <= lane_q;
      pop_bad_q    <= head_bad_q != 4'd0;
      if (start) block_first_q <= 1'b1;
      else if (pop_q) block_first_q <= 1'b0;
      parity_error <= pop_q && (pop_lane_q == 2'd0 || block_first_q) && pop_bad_q;
      outstanding_q <= outstanding_q + 5'(issue) - 5'(b_rsp_valid);
      fresh_q <= accept;
      if (start) discard_q <= 1'b0;
      else if (stop) discard_q <= 1'b1;
      if (start || stop) begin
        words_q      <= '0;
        wr_ptr_q     <= '0;
        rd_ptr_q     <= '0;
        rd_next_q    <= 4'd1;
        head_valid_q <= 1'b0;
        lane_q       <= start_offset[1:0];
      end else begin
        // The head load comes late from the byte pop, so it selects last.
        if (head_load) words_q <= accept ? words_q : words_q - 5'd1;
        else           words_q <= accept ? words_q + 5'd1 : words_q;
        if (accept) wr_ptr_q <= wr_ptr_q + 4'd1;
        if (head_load) begin
          head_q <= next_word;
          for (int i = 0; i < 4; i++) begin
            head_marker_q[i] <= next_word[9 * (3 - i) +: 8] > 8'h8F;
            head_bad_q[i]    <= !(^next_word[9 * (3 - i) +: 9]);
          end
          rd_ptr_q <= rd_next_q;
          rd_next_q <= rd_next_q + 4'd1;
        end
        if (head_load) head_valid_q <= 1'b1;
        else if (head_done) head_valid_q <= 1'b0;
        if (out_pop) lane_q <= lane_q + 2'd1;
      end
    end
  end

  assign idle = outstanding_q == 0;

endmodule
