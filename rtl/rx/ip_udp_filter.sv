// Ethernet, IPv4 and UDP header checks against the port's own address.
module ip_udp_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] mac_address,
  input  logic [31:0] ip_address,
  input  logic [15:0] udp_port,

  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        frame_end,
  input  logic        frame_fcs_good,
  input  logic        frame_error,
  input  logic [11:0] frame_length,

  output logic        payload_valid,
  output logic [7:0]  payload_data,
  output logic [11:0] payload_index,   // from UDP payload byte 0
  output logic        payload_header,  // payload_index below 24, the transport header
  output logic [15:0] payload_length,  // UDP length less its header, valid from payload byte 0
  output logic        end_valid,
  output logic        end_fcs_good,
  output logic        end_error,
  output logic        end_truncated,   // frame shorter than its IPv4 total length
  output logic        end_filtered     // address, protocol, header or length mismatch
);

  localparam int PAYLOAD_START = 42;

  logic        mismatch;        // any header field failed so far
  logic        ipv4_known;      // EtherType and total length seen
  logic [15:0] total_length;
  logic [15:0] udp_length;
  logic [19:0] checksum;
  logic [7:0]  high_byte;
  logic        header_good;
  logic [15:0] udp_expected;    // total length less the IPv4 header
  logic [16:0] expected_length; // frame bytes including the FCS
  logic        ip_short;        // total length below 46, so the frame is padded
  logic [15:0] payload_left;    // UDP payload bytes still to pass on
  logic        past_udp_header; // bytes 42 on
  logic        field_bad_q;     // field_bad of the previous byte
  logic        payload_more;    // payload_left is not zero

  // BYTE POSITION
  // Header byte k is flagged by byte_at[k], one-hot, so that no byte index
  // compare sits in front of the field checks and the register enables. The
  // flag moves one place per byte, and a cycle without a byte puts it back at
  // byte 0, because the bytes of a frame come in consecutive cycles. Past
  // byte 41 no flag is set. The flags have no reset, to leave the flop reset
  // free for that synchronous load, and byte_valid is low during a reset.
  logic [41:0] byte_at;
  logic        word_end;        // second byte of an IPv4 header word

  assign word_end = byte_at[15] || byte_at[17] || byte_at[19] || byte_at[21] || byte_at[23] ||
                    byte_at[25] || byte_at[27] || byte_at[29] || byte_at[31] || byte_at[33];

  always_ff @(posedge clk)
    if (!byte_valid)
      byte_at <= 42'd1;
    else
      byte_at <= {byte_at[40:0], 1'b0};

  // HEADER FIELD CHECKS
  // A field compare is registered and folded into mismatch one byte later,
  // to keep the compare off the mismatch logic. This loses nothing, because
  // mismatch is read at bytes 17 and 41 and no field sits at bytes 16 or 40.
  // A frame that ends before byte 41 is filtered by header_good anyway. The
  // checks are ORed, because the position flags are one-hot.
  logic field_bad;
  assign field_bad =
    (byte_at[0]  && byte_data != mac_address[47:40]) ||
    (byte_at[1]  && byte_data != mac_address[39:32]) ||
    (byte_at[2]  && byte_data != mac_address[31:24]) ||
    (byte_at[3]  && byte_data != mac_address[23:16]) ||
    (byte_at[4]  && byte_data != mac_address[15:8]) ||
    (byte_at[5]  && byte_data != mac_address[7:0]) ||
    (byte_at[12] && byte_data != 8'h08) ||
    (byte_at[13] && byte_data != 8'h00) ||
    (byte_at[14] && byte_data != 8'h45) ||
    (byte_at[20] && byte_data[5:0] != 6'd0) ||      // MF and offset high bits
    (byte_at[21] && byte_data != 8'h00) ||
    (byte_at[23] && byte_data != 8'd17) ||
    (byte_at[30] && byte_data != ip_address[31:24]) ||
    (byte_at[31] && byte_data != ip_address[23:16]) ||
    (byte_at[32] && byte_data != ip_address[15:8]) ||
    (byte_at[33] && byte_data != ip_address[7:0]) ||
    (byte_at[36] && byte_data != udp_port[15:8]) ||
    (byte_at[37] && byte_data != udp_port[7:0]) ||
    (byte_at[39] && {high_byte, byte_data} != udp_expected);

  // The header checksum is summed plainly over ten words. The sum is at most
  // 20 bits, so its one's complement fold is 0xFFFF exactly when the low 16
  // bits equal 0xFFFF less the carries in bits 19 to 16. No fold adder is
  // needed.
  logic checksum_good;
  assign checksum_good = checksum[15:4] == 12'hFFF && checksum[3:0] == ~checksum[19:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch       <= 1'b0;
      ipv4_known     <= 1'b0;
      total_length   <= '0;
      udp_length     <= '0;
      checksum       <= '0;
      high_byte      <= '0;
      header_good    <= 1'b0;
      udp_expected   <= '0;
      expected_length <= '0;
      ip_short       <= 1'b0;
      payload_left   <= '0;
      payload_more   <= 1'b0;
      past_udp_header <= 1'b0;
      field_bad_q    <= 1'b0;
      payload_valid  <= 1'b0;
      payload_data   <= '0;
      payload_index  <= '0;
      payload_header <= 1'b0;
      payload_length <= '0;
      end_valid      <= 1'b0;
      end_fcs_good   <= 1'b0;
      end_error      <= 1'b0;
      end_truncated  <= 1'b0;
      end_filtered   <= 1'b0;
    end else begin
      payload_valid <= 1'b0;
      end_valid     <= 1'b0;
      field_bad_q   <= byte_valid && field_bad;

      if (field_bad_q)
        mismatch <= 1'b1;

      if (byte_valid) begin
        high_byte <= byte_data;

        if (byte_at[0])
          past_udp_header <= 1'b0;
        else if (byte_at[PAYLOAD_START - 1])
          past_udp_header <= 1'b1;

        if (byte_at[0]) begin
          mismatch    <= 1'b0;
          ipv4_known  <= 1'b0;
          checksum    <= '0;
          header_good <= 1'b0;
        end

        if (byte_at[17]) begin
          total_length <= {high_byte, byte_data};
          ipv4_known   <= !mismatch;
          ip_short     <= {high_byte, byte_data} < 16'd46;
          if ({high_byte, byte_data} < 16'd28)
            mismatch <= 1'b1;
        end

        if (word_end)
          checksum <= checksum + {4'd0, high_byte, byte_data};

        if (byte_at[18]) begin
          udp_expected    <= total_length - 16'd20;
          expected_length <= ip_short ? 17'd64 : {1'b0, total_length} + 17'd18;
        end

        if (byte_at[35] && !checksum_good)
          mismatch <= 1'b1;

        if (byte_at[39])
          udp_length <= {high_byte, byte_data};


        if (byte_at[40])
          payload_length <= udp_length - 16'd8;

        if (byte_at[41]) begin
          header_good    <= !mismatch;
          payload_left   <= mismatch ? 16'd0 : payload_length;
          payload_more   <= !mismatch && payload_length != 16'd0;
          payload_index  <= '1;
          payload_header <= 1'b1;
        end


        if (past_udp_header && payload_more) begin
          payload_valid <= 1'b1;
          payload_data  <= byte_data;
          payload_index <= payload_index + 1'b1;
          if (payload_index == 12'd23)
            payload_header <= 1'b0;
          payload_left  <= payload_left - 1'b1;
          payload_more  <= payload_left != 16'd1;
        end
      end

      if (frame_end) begin
        end_valid     <= 1'b1;
        end_fcs_good  <= frame_fcs_good;
        end_error     <= frame_error;
        end_truncated <= ipv4_known && ({5'd0, frame_length} < expected_length);
        end_filtered  <= mismatch || !header_good ||
                         ({5'd0, frame_length} != expected_length);
        header_good   <= 1'b0;
        payload_left  <= '0;
        payload_more  <= 1'b0;
        mismatch      <= 1'b0;
        ipv4_known    <= 1'b0;
      end
    end
  end

endmodule
