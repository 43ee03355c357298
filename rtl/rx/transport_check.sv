// Transport header and payload CRC checks, word packing and commit of a datagram.
module transport_check (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        payload_valid,
  input  logic [7:0]  payload_data,
  input  logic [11:0] payload_index,
  input  logic        payload_header,
  input  logic [15:0] payload_length,
  input  logic        end_valid,
  input  logic        end_fcs_good,
  input  logic        end_error,
  input  logic        end_truncated,
  input  logic        end_filtered,

  output logic        fifo_valid,
  output logic [35:0] fifo_data,
  output logic        fifo_commit,
  output logic        fifo_abort,
  input  logic        fifo_ready,

  output logic        count_frame,
  output logic        count_fcs_error,
  output logic        count_filtered,
  output logic        count_crc_error,
  output logic        count_truncated,
  output logic        count_overflow
);

  import rx_crc_pkg::*;

  localparam logic [15:0] MAGIC       = 16'h4A32;
  localparam logic [7:0]  VERSION     = 8'd1;
  localparam logic [10:0] FULL_LENGTH = 11'd1448;
  localparam logic [11:0] HEADER      = 12'd24;

  logic [15:0] magic;
  logic [7:0]  version;
  logic [7:0]  flags;
  logic [15:0] length;
  logic [31:0] crc_field;
  logic [31:0] crc;
  logic [35:0] word;
  logic        written;
  logic        overflow;

  // BYTE SELECTION
  // The length field is complete after byte 19, so the count of payload
  // bytes to store is loaded at byte 20 and used from byte 23 on. The flags
  // left_zero and left_one follow bytes_left, so that the word enables need
  // no count compare. Header bytes are exactly payload indices 0 to 23, so
  // index 23 is found from the low five bits.
  logic        length_ok;
  logic [10:0] bytes_left;
  logic        left_zero;       // bytes_left is 0
  logic        left_one;        // bytes_left is 1
  logic        in_header;
  logic        store;
  logic        last_byte;
  assign in_header = payload_header;
  assign store     = in_header || !left_zero;
  assign last_byte = (in_header && payload_index[4:0] == 5'(HEADER - 12'd1) && left_zero) ||
                     (!in_header && left_one);

  // WORD PACKING
  // Byte i goes to lane 3 - (i mod 4) with odd parity in bit 8, and lanes
  // past the end of the payload stay zero with their parity set.
  logic [1:0]  lane;
  logic [35:0] word_next;
  assign lane = 2'd3 - payload_index[1:0];
  always_comb begin
    word_next = (payload_index[1:0] == 2'd0) ? {4{9'h100}} : word;
    word_next[9 * lane +: 9] = {~^payload_data, payload_data};
  end

  // DATAGRAM RULES
  // The verdict is built from compares registered every cycle, and is itself
  // registered. Its inputs settle with the last payload byte, and the frame
  // end reaches this unit at least five cycles later (four FCS bytes, then
  // the frame ends of mac_rx and of the filter), so the verdict has settled
  // when it is used. The longest chain is three cycles, from length through
  // payload_expected and size_bad.
  logic        first, last, eofm;
  logic        header_bad;      // magic, version or reserved flags
  logic        length_zero;
  logic        length_full;
  logic        rules_bad;
  logic [15:0] payload_expected; // UDP payload length that the header length asks for
  logic        size_bad;
  logic        crc_bad;
  logic        transport_bad_q;
  assign first = flags[0];
  assign last  = flags[1];
  assign eofm  = flags[2];
  always_comb begin
    rules_bad = header_bad;
    if (eofm)
      rules_bad = rules_bad || first || last || !length_zero;
    else
      rules_bad = rules_bad || length_zero || !length_ok || (!last && !length_full);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magic           <= '0;
      version         <= '0;
      flags           <= '0;
      length          <= '0;
      crc_field       <= '0;
      length_ok       <= 1'b0;
      header_bad      <= 1'b1;
      length_zero     <= 1'b1;
      length_full     <= 1'b0;
      payload_expected <= '0;
      size_bad        <= 1'b1;
      crc_bad         <= 1'b1;
      transport_bad_q <= 1'b1;
      bytes_left      <= '0;
      left_zero       <= 1'b1;
      left_one        <= 1'b0;
      crc             <= CRC_INIT;
      word            <= '0;
      written         <= 1'b0;
      overflow        <= 1'b0;
      fifo_valid      <= 1'b0;
      fifo_data       <= '0;
      fifo_commit     <= 1'b0;
      fifo_abort      <= 1'b0;
      count_frame     <= 1'b0;
      count_fcs_error <= 1'b0;
      count_filtered  <= 1'b0;
      count_crc_error <= 1'b0;
      count_truncated <= 1'b0;
      count_overflow  <= 1'b0;
    end else begin
      fifo_valid      <= 1'b0;
      fifo_commit     <= 1'b0;
      fifo_abort      <= 1'b0;
      count_frame     <= 1'b0;
      count_fcs_error <= 1'b0;
      count_filtered  <= 1'b0;
      count_crc_error <= 1'b0;
      count_truncated <= 1'b0;
      count_overflow  <= 1'b0;

      // VERDICT
      header_bad       <= magic != MAGIC || version != VERSION || flags[7:3] != 5'd0;
      length_zero      <= length == 16'd0;
      length_full      <= length == 16'(FULL_LENGTH);
      payload_expected <= 16'(HEADER) + length;
      size_bad         <= payload_length != payload_expected;
      crc_bad          <= ~crc != crc_field;
      transport_bad_q  <= rules_bad || size_bad || crc_bad;

      // HEADER CAPTURE
      if (payload_valid) begin
        unique case (payload_index)
          12'd0:  magic[15:8]      <= payload_data;
          12'd1:  magic[7:0]       <= payload_data;
          12'd2:  version          <= payload_data;
          12'd3:  flags            <= payload_data;
          12'd18: length[15:8]     <= payload_data;
          12'd19: length[7:0]      <= payload_data;
          12'd20: crc_field[31:24] <= payload_data;
          12'd21: crc_field[23:16] <= payload_data;
          12'd22: crc_field[15:8]  <= payload_data;
          12'd23: crc_field[7:0]   <= payload_data;
          default: ;
        endcase

        if (payload_index == 12'd20) begin
          length_ok  <= length <= 16'(FULL_LENGTH);
          bytes_left <= length <= 16'(FULL_LENGTH) ? length[10:0] : 11'd0;
          left_zero  <= length > 16'(FULL_LENGTH) || length[10:0] == 11'd0;
          left_one   <= length <= 16'(FULL_LENGTH) && length[10:0] == 11'd1;
        end else if (!in_header && !left_zero) begin
          bytes_left <= bytes_left - 1'b1;
          left_zero  <= left_one;
          left_one   <= bytes_left == 11'd2;
        end

        if (payload_index == 12'd0)
          crc <= CRC_INIT;
        else if (!in_header && store)
          crc <= crc32_byte(crc, payload_data);

        // The word is loaded whether or not the FIFO takes it, to keep
        // fifo_ready off the enables of the 36 data flops.
        if (store) begin
          word <= word_next;
          if (payload_index[1:0] == 2'd3 || last_byte) begin
            fifo_data <= word_next;
            if (!fifo_ready || overflow)
              overflow <= 1'b1;
            else begin
              fifo_valid <= 1'b1;
              written    <= 1'b1;
            end
          end
        end
      end

      // OUTCOME
      if (end_valid) begin
        if (end_error)
          count_fcs_error <= 1'b1;
        else if (end_truncated)
          count_truncated <= 1'b1;
        else if (!end_fcs_good)
          count_fcs_error <= 1'b1;
        else if (end_filtered)
          count_filtered <= 1'b1;
        else if (transport_bad_q)
          count_crc_error <= 1'b1;
        else if (overflow)
          count_overflow <= 1'b1;
        else
          count_frame <= 1'b1;

        if (written) begin
          if (!end_error && !end_truncated && end_fcs_good && !end_filtered &&
              !transport_bad_q && !overflow)
            fifo_commit <= 1'b1;
          else
            fifo_abort <= 1'b1;
        end

        written  <= 1'b0;
        overflow <= 1'b0;
        magic    <= '0;
        version  <= '0;
        flags    <= '0;
        length   <= '0;
      end
    end
  end

endmodule
