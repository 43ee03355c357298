// Transport header extraction and payload hand-off for one receive FIFO.
module merge_port_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,         // merge out of reset and its tables cleared

  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [35:0] fifo_data,
  input  logic        fifo_commit,    // a commit became readable
  input  logic [23:0] tick_count,

  output logic        head_valid,
  output logic [31:0] head_sequence,
  output logic [7:0]  head_stream,
  output logic        head_first,
  output logic        head_last,
  output logic        head_eofm,
  output logic [15:0] head_frame,
  output logic [5:0]  head_tile,
  output logic [31:0] head_offset,
  output logic [15:0] head_marker,
  output logic [10:0] head_length,
  output logic [23:0] head_arrival,   // tick of the commit

  // A command releases the head: keep sends the payload out, else it is dropped.
  input  logic        command_valid,
  input  logic        command_keep,

  output logic        payload_valid,
  input  logic        payload_ready,
  output logic [35:0] payload_data,

  output logic        idle            // no datagram started
);

  typedef enum logic [1:0] {HEADER, HEAD, PAYLOAD} state_t;

  state_t      state;
  logic [2:0]  header_word;
  logic [8:0]  words_left;
  logic        keep;

  // Header parity is not checked. The FCS covered the header on the link,
  // and the receive FIFO is the only storage it passes through.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] bytes_of(input logic [35:0] word);
    return {word[34:27], word[25:18], word[16:9], word[7:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [31:0] value;
  assign value = bytes_of(fifo_data);

  // ARRIVAL TIMES
  // One tick count per commit, in commit order. The entry of a datagram is
  // read when its first word is taken, at least three cycles after it was
  // written, and the RAM output holds it until the next datagram starts.
  // The FIFO holds at most 1,028 words, so at most 171 datagrams of six or
  // more words are waiting.
  //
  // Both queue addresses step through the same 10-bit LFSR, which has 1,023
  // states and needs one LUT instead of an incrementer.
  function automatic logic [9:0] step(input logic [9:0] address);
    return {address[8:0], address[9] ^ address[6]};
  endfunction

  logic [9:0] arrival_write, arrival_read;
  logic       arrival_pop;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] arrival_high;           // bits 5 to 0 used
  /* verilator lint_on UNUSEDSIGNAL */

  assign arrival_pop = state == HEADER && header_word == 3'd0 && fifo_valid && enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_write <= 10'd1;
      arrival_read  <= 10'd1;
    end else begin
      if (fifo_commit) arrival_write <= step(arrival_write);
      if (arrival_pop) arrival_read  <= step(arrival_read);
    end
  end

  block_ram #(.WIDTH(18)) arrival_low (
    .wr_clk(clk), .wr_en(fifo_commit), .wr_addr(arrival_write), .wr_data(tick_count[17:0]),
    .rd_clk(clk), .rd_en(arrival_pop), .rd_addr(arrival_read), .rd_data(head_arrival[17:0])
  );

  block_ram #(.WIDTH(9)) arrival_top (
    .wr_clk(clk), .wr_en(fifo_commit), .wr_addr({1'b0, arrival_write}), .wr_data({3'd0, tick_count[23:18]}),
    .rd_clk(clk), .rd_en(arrival_pop), .rd_addr({1'b0, arrival_read}), .rd_data(arrival_high)
  );

  assign head_arrival[23:18] = arrival_high[5:0];

  // The unit's four-state run drives random inputs that break the commit
  // order, so it defines RANDOM_INPUTS and leaves the check out.
`ifndef SYNTHESIS
`ifndef RANDOM_INPUTS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (arrival_pop && arrival_read == arrival_write) begin
      $fatal(1, "merge_port_reader: datagram started without an arrival time");
    end else if (fifo_commit && step(arrival_write) == arrival_read) begin
      $fatal(1, "merge_port_reader: arrival queue overflow");
    end
  end
`endif
`endif

  // The payload length is registered, because head_length is loaded two
  // words before the head is valid and a command comes later still.
  logic [8:0] payload_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      payload_words <= '0;
    else
      payload_words <= 9'((12'(head_length) + 12'd3) >> 2);
  end

  always_comb begin
    unique case (state)
      HEADER:  fifo_ready = enable;
      PAYLOAD: fifo_ready = !keep || payload_ready;
      default: fifo_ready = 1'b0;
    endcase
  end

  assign head_valid    = state == HEAD;
  assign payload_valid = state == PAYLOAD && keep && fifo_valid;
  assign payload_data  = fifo_data;
  assign idle          = state == HEADER && header_word == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= HEADER;
      header_word   <= '0;
      words_left    <= '0;
      keep          <= 1'b0;
      head_sequence <= '0;
      head_stream   <= '0;
      head_first    <= 1'b0;
      head_last     <= 1'b0;
      head_eofm     <= 1'b0;
      head_frame    <= '0;
      head_tile     <= '0;
      head_offset   <= '0;
      head_marker   <= '0;
      head_length   <= '0;
    end else begin
      unique case (state)
        HEADER: begin
          if (fifo_valid && enable) begin
            unique case (header_word)
              3'd0: {head_eofm, head_last, head_first} <= value[2:0];
              3'd1: head_sequence <= value;
              3'd2: begin
                head_stream <= value[31:24];
                head_tile   <= value[21:16];
                head_frame  <= value[15:0];
              end
              3'd3: head_offset <= value;
              3'd4: begin
                head_marker <= value[31:16];
                head_length <= value[10:0];
              end
              default: ;
            endcase
            if (header_word == 3'd5) begin
              header_word <= '0;
              state       <= HEAD;
            end else
              header_word <= header_word + 1'b1;
          end
        end

        HEAD: begin
          if (command_valid) begin
            keep       <= command_keep;
            words_left <= payload_words;
            if (payload_words == 9'd0)
              state <= HEADER;
            else
              state <= PAYLOAD;
          end
        end

        PAYLOAD: begin
          if (fifo_valid && fifo_ready) begin
            words_left <= words_left - 1'b1;
            if (words_left == 9'd1)
              state <= HEADER;
          end
        end

        default: state <= HEADER;
      endcase
    end
  end

endmodule
