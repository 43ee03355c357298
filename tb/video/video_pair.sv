// Bench wrapper: frame_seq and video_out joined by the crossings the top level places.
module video_pair (
  input  logic        mem_clk,
  input  logic        mem_rst_n,
  input  logic        pix_clk,
  input  logic        pix_rst_n,

  input  logic        tile_req_valid,
  input  logic [15:0] tile_req_frame,
  input  logic [5:0]  tile_req_tile,
  input  logic [2:0]  tile_req_tiles_wide,
  input  logic [2:0]  tile_req_tiles_high,
  input  logic        tile_req_damaged,
  input  logic [4:0]  tile_req_rolled_back,
  input  logic [4:0]  tile_req_lost,
  input  logic        tile_req_last,
  input  logic        tile_req_closed_by_loss,
  output logic        tile_grant,
  output logic        tile_grant_buffer,
  output logic        tile_grant_discard,
  input  logic        tile_written,

  input  logic        time_valid,
  input  logic [15:0] time_frame,
  input  logic [23:0] time_stamp,
  input  logic [23:0] time_now,
  input  logic [30:0] lost_datagrams,

  output logic        r_req_valid,
  input  logic        r_req_ready,
  output logic        r_req_write,
  output logic [20:0] r_req_addr,
  input  logic        r_rsp_valid,
  input  logic [35:0] r_rsp_rdata,

  input  logic [12:0] cfg_htotal,
  input  logic [7:0]  cfg_vblank,

  output logic [11:0] vid_data,
  output logic        vid_de,
  output logic        vid_hsync,
  output logic        vid_vsync,

  output logic [30:0] frames_out,
  output logic [30:0] frames_degraded,
  output logic [30:0] frames_skipped,
  output logic [30:0] tiles_damaged,
  output logic [30:0] latency_last,
  output logic [30:0] latency_max,
  output logic        mem_event_valid,
  output logic [7:0]  mem_event_code,
  output logic        pix_event_valid,
  output logic [7:0]  pix_event_code,
  output logic        sent_valid,
  output logic [15:0] sent_frame
);

  logic        line_valid_w, line_ready_w;
  logic [12:0] line_data_w;
  logic        line_valid_r, line_ready_r;
  logic [12:0] line_data_r;
  logic        raster_ready_p, raster_ready_m;
  logic        started_p, started_m;
  logic        sent_p, sent_m;
  logic        pix_in_reset, mem_in_reset;

  frame_seq u_seq (
    .clk(mem_clk), .rst_n(mem_rst_n), .read_rst_n(mem_rst_n),
    .tile_req_valid(tile_req_valid), .tile_req_frame(tile_req_frame), .tile_req_tile(tile_req_tile),
    .tile_req_tiles_wide(tile_req_tiles_wide), .tile_req_tiles_high(tile_req_tiles_high),
    .tile_req_damaged(tile_req_damaged), .tile_req_rolled_back(tile_req_rolled_back),
    .tile_req_lost(tile_req_lost), .tile_req_last(tile_req_last),
    .tile_req_closed_by_loss(tile_req_closed_by_loss),
    .tile_grant(tile_grant), .tile_grant_buffer(tile_grant_buffer),
    .tile_grant_discard(tile_grant_discard), .tile_written(tile_written),
    .time_valid(time_valid), .time_frame(time_frame), .time_stamp(time_stamp),
    .time_now(time_now), .lost_datagrams(lost_datagrams),
    .r_req_valid(r_req_valid), .r_req_ready(r_req_ready), .r_req_write(r_req_write),
    .r_req_addr(r_req_addr), .r_req_wdata(), .r_req_byte_en(),
    .r_rsp_valid(r_rsp_valid), .r_rsp_rdata(r_rsp_rdata),
    .line_valid(line_valid_w), .line_ready(line_ready_w), .line_data(line_data_w),
    .raster_ready(raster_ready_m), .frame_started(started_m), .frame_sent(sent_m),
    .pix_in_reset(pix_in_reset),
    .frames_out(frames_out), .frames_degraded(frames_degraded), .frames_skipped(frames_skipped),
    .tiles_damaged(tiles_damaged), .latency_last(latency_last), .latency_max(latency_max),
    .irq_frame_out(), .irq_degraded(), .irq_skipped(),
    .event_valid(mem_event_valid), .event_code(mem_event_code), .event_frame(),
    .sent_valid(sent_valid), .sent_frame(sent_frame), .sent_damage(), .sent_flags(),
    .sent_lost_datagrams(), .sent_rolled_back(), .sent_lost_blocks(), .sent_latency()
  );

  async_fifo #(.WIDTH(13), .DEPTH(1024)) u_line_fifo (
    .wr_clk(mem_clk), .wr_rst_n(mem_rst_n),
    .wr_valid(line_valid_w), .wr_ready(line_ready_w), .wr_data(line_data_w),
    .wr_commit(1'b0), .wr_abort(1'b0), .wr_full(), .wr_free(),
    .rd_clk(pix_clk), .rd_rst_n(pix_rst_n),
    .rd_valid(line_valid_r), .rd_ready(line_ready_r), .rd_data(line_data_r),
    .rd_empty(), .rd_drained(), .rd_commit()
  );

  sync_bit u_ready_sync (.clk(mem_clk), .rst_n(mem_rst_n), .d(raster_ready_p), .q(raster_ready_m));
  sync_bit #(.RESET_VALUE(1'b1)) u_pix_reset_sync (
    .clk(mem_clk), .rst_n(mem_rst_n), .d(!pix_rst_n), .q(pix_in_reset));
  sync_bit #(.RESET_VALUE(1'b1)) u_mem_reset_sync (
    .clk(pix_clk), .rst_n(pix_rst_n), .d(!mem_rst_n), .q(mem_in_reset));

  pulse_sync u_started_sync (
    .src_clk(pix_clk), .src_rst_n(pix_rst_n), .src_pulse(started_p), .src_busy(),
    .dst_clk(mem_clk), .dst_rst_n(mem_rst_n), .dst_pulse(started_m));
  pulse_sync u_sent_sync (
    .src_clk(pix_clk), .src_rst_n(pix_rst_n), .src_pulse(sent_p), .src_busy(),
    .dst_clk(mem_clk), .dst_rst_n(mem_rst_n), .dst_pulse(sent_m));

  video_out u_video (
    .clk(pix_clk), .rst_n(pix_rst_n),
    .cfg_htotal(cfg_htotal), .cfg_vblank(cfg_vblank), .mem_in_reset(mem_in_reset),
    .line_valid(line_valid_r), .line_ready(line_ready_r), .line_data(line_data_r),
    .vid_data(vid_data), .vid_de(vid_de), .vid_hsync(vid_hsync), .vid_vsync(vid_vsync),
    .raster_ready(raster_ready_p), .frame_started(started_p), .frame_sent(sent_p), .in_active(),
    .event_valid(pix_event_valid), .event_code(pix_event_code), .event_frame()
  );

endmodule
