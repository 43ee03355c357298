// Status reply datagrams, one per frame report, on each live link.
module tx_status (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enable,              // CONTROL bit 16
  input  logic        settings_valid,      // settings arrived since the reset
  input  logic [1:0]  link_live,           // per port, synchronized to clk

  input  logic [47:0] head_mac,
  input  logic [31:0] head_ip,
  input  logic [15:0] head_udp_port,
  input  logic [47:0] port_mac [2],
  input  logic [31:0] port_ip [2],
  input  logic [15:0] port_udp_port [2],

  input  logic        report_valid,
  output logic        report_ready,
  input  logic [15:0] report_frame,
  input  logic        report_degraded,
  input  logic        report_skipped,
  input  logic [35:0] report_damage,
  input  logic [31:0] report_lost_datagrams,
  input  logic [31:0] report_rolled_back,
  input  logic [31:0] report_lost_blocks,
  input  logic [31:0] report_latency,

  output logic [7:0]  tx_data [2],
  output logic [1:0]  tx_enable
);

  import rx_crc_pkg::*;

  localparam int          PREAMBLE   = 8;
  localparam int          FRAME      = 74;            // header and payload, no FCS
  localparam int          LAST       = PREAMBLE + FRAME + 4 - 1;
  localparam int          GAP        = 12;
  localparam logic [15:0] IP_LENGTH  = 16'd60;
  localparam logic [15:0] UDP_LENGTH = 16'd40;

  typedef enum logic [1:0] {IDLE, CHECKSUM, SEND, SPACE} state_t;

  state_t      state;
  logic [6:0]  position;       // byte on the line, from the first preamble byte
  logic [6:0]  index;          // frame byte, from the destination MAC
  logic        in_preamble;
  logic        in_frame;
  logic        in_fcs;
  logic [3:0]  step;
  logic        send_both;
  logic        active_port;    // port whose reply is on the line
  logic [15:0] identification;
  logic        take;           // report taken in this cycle
  logic        next_port;      // port B's reply starts in this cycle

  // REPORT HOLD
  logic [15:0] frame;
  logic [7:0]  flags [2];
  logic [35:0] damage;
  logic [31:0] lost_datagrams, rolled_back, lost_blocks, latency;

  // REPLY ADDRESSES
  // Every address of a reply is held from its start, so a setting that
  // arrives during the reply waits for the next one and the header checksum
  // always matches the bytes sent.
  logic [47:0] destination_mac, source_mac;
  logic [31:0] destination_ip, source_ip;
  logic [15:0] destination_udp_port, source_udp_port;

  // A report waits until the first settings after a reset have arrived, so
  // no reply is made from the reset values.
  assign report_ready = state == IDLE && settings_valid;
  assign take         = report_valid && report_ready;
  assign next_port    = state == SPACE && position == 7'(GAP + 2) && !active_port && send_both;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      destination_mac      <= '0;
      destination_ip       <= '0;
      destination_udp_port <= '0;
      source_mac           <= '0;
      source_ip            <= '0;
      source_udp_port      <= '0;
    end else if (take || next_port) begin
      destination_mac      <= head_mac;
      destination_ip       <= head_ip;
      destination_udp_port <= head_udp_port;
      source_mac           <= port_mac[next_port || !link_live[0]];
      source_ip            <= port_ip[next_port || !link_live[0]];
      source_udp_port      <= port_udp_port[next_port || !link_live[0]];
    end
  end

  // HEADER CHECKSUM
  // Nine words are summed one per cycle, then folded twice. Each word is
  // selected a cycle before it is added, so the word selector and the adder
  // have a cycle each.
  logic [19:0] sum;
  logic [15:0] term;           // header word of the next step
  logic [15:0] checksum;

  function automatic logic [15:0] header_word(input logic [3:0] word, input logic [31:0] source,
                                              input logic [31:0] destination,
                                              input logic [15:0] ident);
    unique case (word)
      4'd0:    return 16'h4500;
      4'd1:    return IP_LENGTH;
      4'd2:    return ident;
      4'd3:    return 16'h4000;
      4'd4:    return 16'h4011;
      4'd5:    return source[31:16];
      4'd6:    return source[15:0];
      4'd7:    return destination[31:16];
      4'd8:    return destination[15:0];
      default: return 16'h0000;
    endcase
  endfunction

  // FRAME BYTES
  // Bytes common to both ports come from one selector. The few that differ
  // per port (source MAC, checksum, source IP, flags) come from a second.
  function automatic logic [7:0] common_byte(input logic [6:0] offset);
    logic [7:0]  value;
    logic [39:0] map;
    map = {4'd0, damage};
    unique case (offset)
      7'd0:  value = destination_mac[47:40];
      7'd1:  value = destination_mac[39:32];
      7'd2:  value = destination_mac[31:24];
      7'd3:  value = destination_mac[23:16];
      7'd4:  value = destination_mac[15:8];
      7'd5:  value = destination_mac[7:0];
      7'd12: value = 8'h08;
      7'd14: value = 8'h45;
      7'd16: value = IP_LENGTH[15:8];
      7'd17: value = IP_LENGTH[7:0];
      7'd18: value = identification[15:8];
      7'd19: value = identification[7:0];
      7'd20: value = 8'h40;
      7'd22: value = 8'd64;
      7'd23: value = 8'd17;
      7'd30: value = destination_ip[31:24];
      7'd31: value = destination_ip[23:16];
      7'd32: value = destination_ip[15:8];
      7'd33: value = destination_ip[7:0];
      7'd36: value = destination_udp_port[15:8];
      7'd37: value = destination_udp_port[7:0];
      7'd38: value = UDP_LENGTH[15:8];
      7'd39: value = UDP_LENGTH[7:0];
      7'd42: value = 8'h4A;
      7'd43: value = 8'h33;
      7'd44: value = 8'd1;
      7'd46: value = frame[15:8];
      7'd47: value = frame[7:0];
      7'd50: value = map[39:32];
      7'd51: value = map[31:24];
      7'd52: value = map[23:16];
      7'd53: value = map[15:8];
      7'd54: value = map[7:0];
      7'd58: value = lost_datagrams[31:24];
      7'd59: value = lost_datagrams[23:16];
      7'd60: value = lost_datagrams[15:8];
      7'd61: value = lost_datagrams[7:0];
      7'd62: value = rolled_back[31:24];
      7'd63: value = rolled_back[23:16];
      7'd64: value = rolled_back[15:8];
      7'd65: value = rolled_back[7:0];
      7'd66: value = lost_blocks[31:24];
      7'd67: value = lost_blocks[23:16];
      7'd68: value = lost_blocks[15:8];
      7'd69: value = lost_blocks[7:0];
      7'd70: value = latency[31:24];
      7'd71: value = latency[23:16];
      7'd72: value = latency[15:8];
      7'd73: value = latency[7:0];
      default: value = 8'h00;       // zero fields and the UDP checksum
    endcase
    return value;
  endfunction

  function automatic logic [7:0] port_byte(input logic [6:0] offset, input logic port);
    logic [7:0] value;
    unique case (offset)
      7'd6:  value = source_mac[47:40];
      7'd7:  value = source_mac[39:32];
      7'd8:  value = source_mac[31:24];
      7'd9:  value = source_mac[23:16];
      7'd10: value = source_mac[15:8];
      7'd11: value = source_mac[7:0];
      7'd24: value = checksum[15:8];
      7'd25: value = checksum[7:0];
      7'd26: value = source_ip[31:24];
      7'd27: value = source_ip[23:16];
      7'd28: value = source_ip[15:8];
      7'd29: value = source_ip[7:0];
      7'd34: value = source_udp_port[15:8];
      7'd35: value = source_udp_port[7:0];
      default: value = flags[port];
    endcase
    return value;
  endfunction

  function automatic logic per_port(input logic [6:0] offset);
    return (offset >= 7'd6 && offset <= 7'd11) || (offset >= 7'd24 && offset <= 7'd29) ||
           offset == 7'd34 || offset == 7'd35 || offset == 7'd45;
  endfunction

  function automatic logic [7:0] frame_byte(input logic [6:0] offset, input logic port);
    return per_port(offset) ? port_byte(offset, port) : common_byte(offset);
  endfunction

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      position       <= '0;
      index          <= '0;
      in_preamble    <= 1'b0;
      in_frame       <= 1'b0;
      in_fcs         <= 1'b0;
      step           <= '0;
      send_both      <= 1'b0;
      active_port    <= 1'b0;
      identification <= '0;
      frame          <= '0;
      flags[0]       <= '0;
      flags[1]       <= '0;
      damage         <= '0;
      lost_datagrams <= '0;
      rolled_back    <= '0;
      lost_blocks    <= '0;
      latency        <= '0;
      sum            <= '0;
      term           <= '0;
      checksum       <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          if (take) begin
            send_both      <= link_live == 2'b11;
            frame          <= report_frame;
            damage         <= report_damage;
            lost_datagrams <= report_lost_datagrams;
            rolled_back    <= report_rolled_back;
            lost_blocks    <= report_lost_blocks;
            latency        <= report_latency;
            for (int p = 0; p < 2; p++)
              flags[p] <= {5'd0, !link_live[1 - p], report_skipped, report_degraded};
            active_port <= !link_live[0];
            sum   <= '0;
            term  <= header_word(4'd0, source_ip, destination_ip, identification);
            step  <= '0;
            if (enable && link_live != 2'b00) state <= CHECKSUM;
            else state <= IDLE;
          end
        end

        CHECKSUM: begin
          step <= step + 1'b1;
          term <= header_word(step + 1'b1, source_ip, destination_ip, identification);
          if (step < 4'd9)
            sum <= sum + {4'd0, term};
          else
            sum <= {3'd0, {1'b0, sum[15:0]} + {13'd0, sum[19:16]}};
          if (step == 4'd10) begin
            checksum    <= ~(sum[15:0] + {15'd0, sum[16]});
            position    <= '0;
            in_preamble <= 1'b1;
            state       <= SEND;
          end
        end

        SEND: begin
          position <= position + 1'b1;
          if (in_frame)
            index <= index + 1'b1;
          if (position == 7'(PREAMBLE - 1)) begin
            in_preamble <= 1'b0;
            in_frame    <= 1'b1;
            index       <= '0;
          end
          if (position == 7'(PREAMBLE + FRAME - 1)) begin
            in_frame <= 1'b0;
            in_fcs   <= 1'b1;
          end
          if (position == 7'(LAST)) begin
            in_fcs   <= 1'b0;
            position <= '0;
            state    <= SPACE;
          end
        end

        SPACE: begin
          position <= position + 1'b1;
          // Port B's reply follows port A's, with the same identification
          if (position == 7'(GAP + 2)) begin
            if (next_port) begin
              active_port <= 1'b1;
              sum         <= '0;
              term        <= header_word(4'd0, source_ip, destination_ip, identification);
              step        <= '0;
              state       <= CHECKSUM;
            end else begin
              identification <= identification + 1'b1;
              state          <= IDLE;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // BYTE PIPELINE
  // Stage one picks the byte, stage two runs the CRC and drives the pins.
  // Both ports get the same bytes, and only the port being served is enabled.
  // The frame bytes are fetched a word of four ahead of index, so that the
  // wide byte selector has a cycle of its own. Bytes on the pins while
  // tx_enable is low are not defined.
  logic [4:0]  fetch;           // next word of the frame
  logic        fetch_load;
  logic [7:0]  fetched [4];
  logic        stage_active;
  logic        stage_data;      // byte counts in the FCS
  logic        stage_fcs;
  logic [1:0]  stage_fcs_index;
  logic [7:0]  stage_byte;
  logic [31:0] crc;
  logic [7:0]  line_data;

  assign tx_data[0] = line_data;
  assign tx_data[1] = line_data;

  assign fetch_load = state == SEND &&
                      (position == 7'(PREAMBLE - 1) || (in_frame && index[1:0] == 2'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch <= '0;
      for (int k = 0; k < 4; k++)
        fetched[k] <= '0;
    end else begin
      if (state != SEND)
        fetch <= '0;
      else if (fetch_load)
        fetch <= fetch + 1'b1;
      if (fetch_load)
        for (int k = 0; k < 4; k++)
          fetched[k] <= frame_byte({fetch, 2'(k)}, active_port);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_active    <= 1'b0;
      stage_data      <= 1'b0;
      stage_fcs       <= 1'b0;
      stage_fcs_index <= '0;
      stage_byte      <= '0;
      crc             <= CRC_INIT;
      line_data       <= '0;
      tx_enable       <= '0;
    end else begin
      stage_active    <= state == SEND;
      stage_data      <= in_frame;
      stage_fcs       <= in_fcs;
      stage_fcs_index <= stage_fcs ? stage_fcs_index + 1'b1 : 2'd0;
      if (in_preamble)
        stage_byte <= position == 7'(PREAMBLE - 1) ? 8'hD5 : 8'h55;
      else
        stage_byte <= fetched[index[1:0]];

      tx_enable <= {stage_active && active_port, stage_active && !active_port};
      if (!stage_active)
        crc <= CRC_INIT;
      else if (stage_data)
        crc <= crc32_byte(crc, stage_byte);

      if (stage_fcs)
        line_data <= ~crc[8 * stage_fcs_index +: 8];
      else
        line_data <= stage_byte;
    end
  end

endmodule
