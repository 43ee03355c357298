// Preamble removal, byte numbering and FCS check of received frames.
module mac_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        data_valid,
  input  logic        data_error,
  input  logic [7:0]  data,
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic        frame_end,      // one cycle after the last byte
  output logic        frame_fcs_good,
  output logic        frame_error,    // RGMII error or broken preamble
  output logic [11:0] frame_length    // bytes including the FCS, saturating
);

  import rx_crc_pkg::*;

  typedef enum logic [1:0] {IDLE, PREAMBLE, FRAME, DISCARD} state_t;

  state_t      state;
  logic [31:0] crc;
  logic [11:0] count;
  logic        error_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      crc            <= CRC_INIT;
      count          <= '0;
      error_seen     <= 1'b0;
      byte_valid     <= 1'b0;
      byte_data      <= 8'h00;
      frame_end      <= 1'b0;
      frame_fcs_good <= 1'b0;
      frame_error    <= 1'b0;
      frame_length   <= '0;
    end else begin
      byte_valid <= 1'b0;
      frame_end  <= 1'b0;

      unique case (state)
        IDLE: begin
          crc        <= CRC_INIT;
          count      <= '0;
          error_seen <= 1'b0;
          if (data_valid) begin
            if (data_error)
              state <= DISCARD;
            else if (data == 8'hD5)
              state <= FRAME;
            else if (data == 8'h55)
              state <= PREAMBLE;
            else
              state <= DISCARD;
          end
        end

        PREAMBLE: begin
          if (!data_valid) begin
            state          <= IDLE;
            frame_end      <= 1'b1;
            frame_fcs_good <= 1'b0;
            frame_error    <= 1'b1;
            frame_length   <= '0;
          end else if (data_error || (data != 8'h55 && data != 8'hD5))
            state <= DISCARD;
          else if (data == 8'hD5)
            state <= FRAME;
        end

        FRAME: begin
          if (data_valid) begin
            byte_valid <= 1'b1;
            byte_data  <= data;
            crc        <= crc32_byte(crc, data);
            if (count != '1)
              count <= count + 1'b1;
            if (data_error)
              error_seen <= 1'b1;
          end else begin
            state          <= IDLE;
            frame_end      <= 1'b1;
            frame_fcs_good <= (crc == CRC_RESIDUE);
            frame_error    <= error_seen;
            frame_length   <= count;
          end
        end

        DISCARD: begin
          if (!data_valid) begin
            state          <= IDLE;
            frame_end      <= 1'b1;
            frame_fcs_good <= 1'b0;
            frame_error    <= 1'b1;
            frame_length   <= '0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
