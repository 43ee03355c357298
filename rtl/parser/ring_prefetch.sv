// Word prefetch from one ring slot, handing the parser one byte per cycle.
module ring_prefetch (
  input  logic        clk,
  input  logic        rst_n,

  // position, owned by the parser
  input  logic        restart,       // position moved, drop everything in flight
  input  logic        enable,
  input  logic        lost,
  input  logic [9:0]  slot,
  input  logic [10:0] offset,
  input  logic [10:0] length,
  input  logic        take,

  output logic        byte_ok,
  output logic [7:0]  byte_data,
  output logic        byte_erased,
  output logic        parity_error,  // a word with a lane failing parity taken

  // ring reads
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [20:0] req_addr,
  output logic [35:0] req_wdata,
  output logic [3:0]  req_byte_en,
  input  logic        rsp_valid,
  input  logic [35:0] rsp_rdata
);

  localparam int DEPTH = 16;

  // REQUEST SIDE
  logic [8:0]  fetch_word;
  logic [8:0]  last_word;
  logic        req_stale;
  logic [4:0]  pending;        // accepted, no response yet
  logic [4:0]  drop;           // of those, responses to discard
  logic [4:0]  fifo_count;
  logic [5:0]  committed;
  logic        accept;
  logic        load;

  assign last_word = 9'((length - 11'd1) >> 2);
  assign accept = req_valid && req_ready;
  assign committed = 6'(fifo_count) + 6'(pending) - 6'(drop) + 6'(req_valid && !req_stale);
  // The room check is a cycle old. At most one word is committed per cycle,
  // so a margin of two entries covers it.
  logic room;
  assign load = enable && !restart && !lost && length != 11'd0 && fetch_word <= last_word
                && room && (!req_valid || req_ready);

  assign req_write = 1'b0;
  assign req_wdata = '0;
  assign req_byte_en = 4'hF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room       <= 1'b0;
      req_valid  <= 1'b0;
      req_addr   <= '0;
      req_stale  <= 1'b0;
      fetch_word <= '0;
    end else begin
      room <= committed < 6'(DEPTH - 3) && pending < 5'(DEPTH - 3);
      if (accept)
        req_valid <= 1'b0;
      if (restart) begin
        fetch_word <= offset[10:2];
        if (req_valid && !req_ready)
          req_stale <= 1'b1;
      end else if (load) begin
        req_valid  <= 1'b1;
        req_stale  <= 1'b0;
        req_addr   <= 21'({slot, 8'd0}) + 21'({slot, 7'd0}) + 21'(fetch_word);
        fetch_word <= fetch_word + 9'd1;
      end
    end
  end

  // RESPONSE SIDE
  logic [35:0] fifo_mem [DEPTH];
  logic [4:0]  wr_ptr;
  logic [4:0]  rd_ptr;
  logic        keep;
  logic        pop;
  logic [4:0]  pending_next;

  // The byte register holds the byte at the parser's offset. position is the
  // next byte to load, and the FIFO head holds its word.
  logic [10:0] position;
  logic        byte_valid_q;
  logic [7:0]  byte_data_q;
  logic        byte_erased_q;
  logic        byte_new_word_q;   // byte opens its word or follows a restart
  logic        byte_word_bad_q;
  logic        load_byte;
  logic        word_bad;
  logic        first_load;

  assign keep = rsp_valid && drop == 5'd0 && !restart;
  assign load_byte = !restart && (!byte_valid_q || take) && position < length
                     && (lost || fifo_count != 5'd0);
  assign pop = load_byte && !lost && position[1:0] == 2'd3;
  assign pending_next = pending + 5'(accept) - 5'(rsp_valid);
  assign fifo_count = wr_ptr - rd_ptr;

  always_ff @(posedge clk) begin
    if (keep)
      fifo_mem[wr_ptr[3:0]] <= rsp_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr  <= '0;
      rd_ptr  <= '0;
      pending <= '0;
      drop    <= '0;
    end else begin
      pending <= pending_next;
      if (restart) begin
        drop   <= pending_next;
        rd_ptr <= wr_ptr;
      end else begin
        drop <= drop - 5'(rsp_valid && drop != 5'd0) + 5'(accept && req_stale);
        if (keep)
          wr_ptr <= wr_ptr + 5'd1;
        if (pop)
          rd_ptr <= rd_ptr + 5'd1;
      end
    end
  end

  // BYTE OUT
  logic [35:0] head;
  logic [8:0]  lane;

  assign head = fifo_mem[rd_ptr[3:0]];
  assign word_bad = !(^head[35:27]) || !(^head[26:18]) || !(^head[17:9]) || !(^head[8:0]);
  always_comb begin
    case (position[1:0])
      2'd0:    lane = head[35:27];
      2'd1:    lane = head[26:18];
      2'd2:    lane = head[17:9];
      default: lane = head[8:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position      <= '0;
      byte_valid_q  <= 1'b0;
      byte_data_q   <= '0;
      byte_erased_q <= 1'b0;
      byte_new_word_q <= 1'b0;
      byte_word_bad_q <= 1'b0;
      parity_error  <= 1'b0;
      first_load    <= 1'b0;
    end else if (restart) begin
      position     <= offset;
      byte_valid_q <= 1'b0;
      parity_error <= 1'b0;
      first_load   <= 1'b1;
    end else begin
      parity_error <= take && byte_valid_q && byte_new_word_q && byte_word_bad_q;
      if (take)
        byte_valid_q <= 1'b0;
      if (load_byte) begin
        position      <= position + 11'd1;
        byte_valid_q  <= 1'b1;
        byte_data_q   <= lost ? 8'd0 : lane[7:0];
        byte_erased_q <= lost || !(^lane);
        byte_new_word_q <= first_load || position[1:0] == 2'd0;
        byte_word_bad_q <= !lost && word_bad;
        first_load    <= 1'b0;
      end
    end
  end

  assign byte_ok = byte_valid_q && !restart;
  assign byte_data = byte_data_q;
  assign byte_erased = byte_erased_q;

endmodule
