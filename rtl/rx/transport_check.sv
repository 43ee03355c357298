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
  // bytes to store is loaded at byte 20 and used from byte 23 on.
  logic        length_ok;
  logic [10:0] bytes_left;
  logic        in_header;
  logic        store;
  logic        last_byte;
  assign in_header = payload_header;
  assign store     = in_header || bytes_left != 11'd0;
  assign last_byte = (payload_index == HEADER - 12'd1 && bytes_left == 11'd0) ||
                     (!in_header && bytes_left == 11'd1);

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
  // The verdict is registered every cycle. Its inputs settle with the last
  // payload byte, and the frame end follows at least four FCS bytes later.
  logic first, last, eofm;
  logic transport_bad;
  logic transport_bad_q;
  assign first = flags[0];
  assign last  = flags[1];
  assign eofm  = flags[2];
  always_comb begin
    transport_bad = magic != MAGIC || version != VERSION || flags[7:3] != 5'd0;
    if (eofm)
      transport_bad = transport_bad || first || last || length != 16'd0;
    else
      transport_bad = transport_bad || length == 16'd0 || !length_ok ||
                      (!last && length != 16'(FULL_LENGTH));
    transport_bad = transport_bad || payload_length != 16'(HEADER) + length ||
                    ~crc != crc_field;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magic           <= '0;
      version         <= '0;
      flags           <= '0;
      length          <= '0;
      crc_field       <= '0;
      length_ok       <= 1'b0;
      transport_bad_q <= 1'b1;
      bytes_left      <= '0;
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
      transport_bad_q <= transport_bad;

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
        end else if (!in_header && bytes_left != 11'd0)
          bytes_left <= bytes_left - 1'b1;

        if (payload_index == 12'd0)
          crc <= CRC_INIT;
        else if (!in_header && store)
          crc <= crc32_byte(crc, payload_data);

        if (store) begin
          word <= word_next;
          if (payload_index[1:0] == 2'd3 || last_byte) begin
            if (!fifo_ready || overflow)
              overflow <= 1'b1;
            else begin
              fifo_valid <= 1'b1;
              fifo_data  <= word_next;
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
