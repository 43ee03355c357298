// Video raster on pix_clk: active lines, the trailer line and vertical blanking.
module video_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [12:0] cfg_htotal,       // VID_HTOTAL
  input  logic [7:0]  cfg_vblank,       // VID_VBLANK
  input  logic        mem_in_reset,     // mem_clk domain in reset, synchronized

  // Line FIFO read side
  input  logic        line_valid,
  output logic        line_ready,
  input  logic [12:0] line_data,

  // Video port
  output logic [11:0] vid_data,
  output logic        vid_de,
  output logic        vid_hsync,
  output logic        vid_vsync,

  // Raster state for frame_seq and the status register
  output logic        raster_ready,
  output logic        frame_started,
  output logic        frame_sent,
  output logic        in_active,

  output logic        event_valid,
  output logic [7:0]  event_code,
  output logic [15:0] event_frame
);

  localparam logic [7:0] EVENT_UNDERRUN   = 8'h10;
  localparam logic [7:0] EVENT_BAD_HEADER = 8'h11;

  typedef enum logic [1:0] {BLANK, ACTIVE, TRAILER} mode_t;

  mode_t       mode;
  logic [12:0] x;
  logic [12:0] length;
  logic [10:0] line;
  logic [7:0]  blank;
  logic [10:0] width;
  logic [10:0] height;
  logic [2:0]  next_wide;
  logic [2:0]  next_high;
  logic [15:0] next_frame;
  logic [15:0] frame;
  logic [1:0]  head_stage;     // 2 when a whole header is held
  logic        armed;
  logic        purge;
  logic [3:0]  quiet;
  logic        underrun_seen;
  logic        cut;            // mem_clk reset seen during the frame

  logic [7:0]  vblank_min;
  logic [12:0] length_min;
  logic        line_end;
  logic        first_line;
  logic        shown;
  logic        de;
  logic        header_word;
  logic        take_pixel;
  logic        take_header;
  logic        drop_word;
  logic        underrun;
  logic [11:0] pixel;

  assign vblank_min  = cfg_vblank < 8'd12 ? 8'd12 : cfg_vblank;
  assign length_min  = 13'(width) + 13'd64;
  assign line_end    = x == length - 1'b1;
  assign shown       = mode != BLANK;
  assign de          = shown && x < 13'(width);
  assign header_word = line_valid && line_data[12];
  assign first_line  = mode == BLANK && head_stage == 2'd2 && armed
                    && 9'(blank) + 9'd1 >= 9'(vblank_min) && !mem_in_reset;

  // FIFO WORDS
  // In blanking, leftover pixel words are dropped and a two-word header is
  // taken. A frame's pixels wait in the FIFO behind its header.
  assign take_pixel  = de && line_valid && !line_data[12];
  assign underrun    = de && !take_pixel && !mem_in_reset && !cut;
  assign take_header = mode == BLANK && !purge && header_word && head_stage != 2'd2;
  assign drop_word   = line_valid && (purge || (mode == BLANK && !line_data[12] && head_stage != 2'd2));
  assign line_ready  = take_pixel || take_header || drop_word;
  assign pixel       = take_pixel ? line_data[11:0] : 12'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode          <= BLANK;
      x             <= '0;
      length        <= 13'd1600;
      line          <= '0;
      blank         <= '0;
      width         <= 11'd256;
      height        <= 11'd256;
      next_wide     <= '0;
      next_high     <= '0;
      next_frame    <= '0;
      frame         <= '0;
      head_stage    <= '0;
      armed         <= 1'b0;
      purge         <= 1'b0;
      quiet         <= '0;
      underrun_seen <= 1'b0;
      cut           <= 1'b0;
    end else begin
      // Header words
      if (take_header) begin
        if (head_stage == 2'd0) begin
          next_wide        <= line_data[11:9];
          next_high        <= line_data[8:6];
          next_frame[15:10] <= line_data[5:0];
          head_stage       <= 2'd1;
        end else begin
          next_frame[9:0] <= line_data[11:2];
          head_stage      <= 2'd2;
        end
      end else if (drop_word && head_stage == 2'd1) begin
        head_stage <= 2'd0;
      end

      // After a mem_clk reset every word left in the FIFO is stale.
      if (mem_in_reset) begin
        purge      <= 1'b1;
        quiet      <= '0;
        head_stage <= '0;
        armed      <= 1'b0;
      end else if (purge) begin
        quiet <= line_valid ? 4'd0 : quiet + 1'b1;
        if (quiet == 4'd15) purge <= 1'b0;
      end

      if (underrun) underrun_seen <= 1'b1;
      if (mem_in_reset && shown) cut <= 1'b1;

      // Line and frame sequence
      if (!line_end) begin
        x <= x + 1'b1;
      end else begin
        x <= '0;
        case (mode)
          BLANK: begin
            if (first_line) begin
              mode          <= ACTIVE;
              line          <= '0;
              width         <= {next_wide, 8'd0};
              height        <= {next_high, 8'd0};
              frame         <= next_frame;
              head_stage    <= '0;
              armed         <= 1'b0;
              underrun_seen <= 1'b0;
              length        <= (cfg_htotal < 13'({next_wide, 8'd0}) + 13'd64)
                             ? 13'({next_wide, 8'd0}) + 13'd64 : cfg_htotal;
            end else begin
              if (blank != 8'hFF) blank <= blank + 1'b1;
              if (head_stage == 2'd2) armed <= 1'b1;
              length <= cfg_htotal < length_min ? length_min : cfg_htotal;
            end
          end
          ACTIVE: begin
            if (mem_in_reset || cut) begin
              mode  <= BLANK;
              blank <= '0;
              cut   <= 1'b0;
            end else if (line == height - 1'b1) begin
              mode <= TRAILER;
            end else begin
              line <= line + 1'b1;
            end
          end
          default: begin
            mode  <= BLANK;
            blank <= '0;
            cut   <= 1'b0;
          end
        endcase
      end
    end
  end

  // OUTPUTS
  logic [12:0] sync_start;
  logic        sync;

  assign sync_start = length - 13'd48;
  assign sync       = x >= sync_start && x < length - 13'd16;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vid_data      <= '0;
      vid_de        <= 1'b0;
      vid_hsync     <= 1'b0;
      vid_vsync     <= 1'b0;
      raster_ready  <= 1'b0;
      frame_started <= 1'b0;
      frame_sent    <= 1'b0;
      in_active     <= 1'b0;
      event_valid   <= 1'b0;
      event_code    <= '0;
      event_frame   <= '0;
    end else begin
      vid_data      <= pixel;
      vid_de        <= de;
      vid_hsync     <= sync;
      vid_vsync     <= mode == BLANK && blank >= 8'd4 && blank <= 8'd7;
      raster_ready  <= mode == BLANK && head_stage == 2'd0 && !purge && !mem_in_reset
                    && 9'(blank) + 9'd2 >= 9'(vblank_min);
      frame_started <= line_end && first_line;
      frame_sent    <= line_end && mode == TRAILER && !mem_in_reset && !cut;
      in_active     <= shown;
      event_valid   <= (underrun && !underrun_seen) || (drop_word && head_stage == 2'd1 && !purge);
      event_code    <= underrun ? EVENT_UNDERRUN : EVENT_BAD_HEADER;
      event_frame   <= underrun ? frame : next_frame;
    end
  end

endmodule
