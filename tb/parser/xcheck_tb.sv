// Four-state check that no control output is unknown after reset, inputs idle.
`timescale 1ns / 1ps
module xcheck_tb;
  logic clk = 0, rst_n = 0;
  always #5 clk = ~clk;
  logic ev_valid, ev_ready, ev_tile_close, ev_header_error, ev_last_of_frame, ev_closed_by_loss;
  logic [6:0] ev_entry; logic [4:0] ev_block; logic [31:0] ev_sequence; logic [15:0] ev_frame;
  logic [5:0] ev_tile; logic [2:0] ev_tiles_wide, ev_tiles_high; logic hold_valid; logic [31:0] hold_sequence;
  logic tok_ready, rb_req_valid, rb_req_write, ra_req_valid, ra_req_write, perr_valid;
  logic [20:0] rb_req_addr; logic [35:0] rb_req_wdata, ra_req_wdata; logic [3:0] rb_req_byte_en, ra_req_byte_en;
  logic [18:0] ra_req_addr; logic [30:0] resyncs, header_errors; logic [7:0] perr_code; logic [15:0] perr_frame;
  logic [15:0] job_valid, done_ready; logic [18:0] job_record, job_out_addr; logic [1:0] job_band;
  logic [2:0] job_size_log2; logic [4:0] job_planes; logic [6:0] job_out_stride;
  logic tj_valid, tj_damaged, tj_last_of_frame, tj_closed_by_loss, ret_ready, release_valid, derr_valid;
  logic [2:0] tj_buffer, tj_tiles_wide, tj_tiles_high; logic [15:0] tj_frame, derr_frame; logic [5:0] tj_tile;
  logic [18:0] tj_lost_mask; logic [4:0] tj_rolled_back, tj_lost; logic [31:0] release_sequence;
  logic [30:0] brb, bl, td; logic [7:0] derr_code;
  j2k_parser u_parser (.clk, .rst_n, .tok_valid(1'b0), .tok_ready, .tok_kind(2'd0), .tok_sequence(32'd0),
    .tok_slot(10'd0), .tok_length(11'd0), .tok_first(1'b0), .tok_last(1'b0), .tok_frame(16'd0), .tok_tile(6'd0),
    .tok_offset(32'd0), .tok_marker(16'hFFFF), .rb_req_valid, .rb_req_ready(1'b1), .rb_req_write, .rb_req_addr,
    .rb_req_wdata, .rb_req_byte_en, .rb_rsp_valid(1'b0), .rb_rsp_rdata(36'd0), .ra_req_valid, .ra_req_ready(1'b1),
    .ra_req_write, .ra_req_addr, .ra_req_wdata, .ra_req_byte_en, .ra_rsp_valid(1'b0), .ra_rsp_rdata(36'd0),
    .ev_valid, .ev_ready, .ev_tile_close, .ev_entry, .ev_block, .ev_sequence, .ev_frame, .ev_tile,
    .ev_tiles_wide, .ev_tiles_high, .ev_header_error, .ev_last_of_frame, .ev_closed_by_loss, .hold_valid,
    .hold_sequence, .resyncs, .header_errors, .error_valid(perr_valid), .error_code(perr_code),
    .error_frame(perr_frame));
  cb_dispatch u_dispatch (.clk, .rst_n, .ev_valid, .ev_ready, .ev_tile_close, .ev_entry, .ev_block,
    .ev_sequence, .ev_frame, .ev_tile, .ev_tiles_wide, .ev_tiles_high, .ev_header_error, .ev_last_of_frame,
    .ev_closed_by_loss, .hold_valid, .hold_sequence, .job_valid, .job_ready(16'hFFFF), .job_record, .job_band,
    .job_size_log2, .job_planes, .job_out_addr, .job_out_stride, .done_valid(16'd0), .done_ready,
    .done_rolled_back(16'd0), .done_passes(96'd0), .done_cycles(320'd0), .tj_valid, .tj_ready(1'b1), .tj_buffer,
    .tj_frame, .tj_tile, .tj_tiles_wide, .tj_tiles_high, .tj_lost_mask, .tj_damaged, .tj_rolled_back, .tj_lost,
    .tj_last_of_frame, .tj_closed_by_loss, .ret_valid(1'b0), .ret_ready, .ret_buffer(3'd0),
    .buffers_reclaim(1'b0), .release_valid, .release_sequence, .blocks_rolled_back(brb), .blocks_lost(bl),
    .tiles_damaged(td), .error_valid(derr_valid), .error_code(derr_code), .error_frame(derr_frame));
  int bad = 0;
  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1;
    repeat (200) begin
      @(posedge clk); #1;
      if ($isunknown(tok_ready) || $isunknown(rb_req_valid) || $isunknown(ra_req_valid)
          || $isunknown(ev_valid) || $isunknown(ev_ready) || $isunknown(perr_valid) || $isunknown(job_valid)
          || $isunknown(done_ready) || $isunknown(tj_valid) || $isunknown(release_valid)
          || $isunknown(derr_valid) || $isunknown(hold_valid) || $isunknown(resyncs)
          || $isunknown(header_errors) || $isunknown(brb) || $isunknown(bl) || $isunknown(td)
          || $isunknown(release_sequence) || $isunknown(hold_sequence))
        bad++;
    end
    $display("xcheck: %0d cycles with an unknown control output", bad);
    $finish;
  end
endmodule
