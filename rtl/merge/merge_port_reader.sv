// Transport header extraction and payload hand-off for one receive FIFO.
module merge_port_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,         // merge out of reset and its tables cleared

  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [35:0] fifo_data,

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

  logic [8:0] payload_words;
  assign payload_words = 9'((12'(head_length) + 12'd3) >> 2);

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
