// Development bench for j2k_parser and cb_dispatch with memory and decoder models.
`timescale 1ns / 1ps

module parser_tb;

  localparam int DECODERS = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  string prefix;
  int    tiles_expected;
  int    seed;
  int    log_file;
  int    errors = 0;
  int    limit_cycles = 20_000_000;

  // DUT WIRING
  logic        tok_valid, tok_ready;
  logic [1:0]  tok_kind;
  logic [31:0] tok_sequence;
  logic [9:0]  tok_slot;
  logic [10:0] tok_length;
  logic        tok_first, tok_last;
  logic [15:0] tok_frame;
  logic [5:0]  tok_tile;

  logic        rb_req_valid, rb_req_ready, rb_req_write, rb_rsp_valid;
  logic [20:0] rb_req_addr;
  logic [35:0] rb_req_wdata, rb_rsp_rdata;
  logic [3:0]  rb_req_byte_en;
  logic        ra_req_valid, ra_req_ready, ra_req_write, ra_rsp_valid;
  logic [18:0] ra_req_addr;
  logic [35:0] ra_req_wdata, ra_rsp_rdata;
  logic [3:0]  ra_req_byte_en;

  logic        ev_valid, ev_ready, ev_tile_close, ev_header_error, ev_last_of_frame;
  logic        ev_closed_by_loss;
  logic [6:0]  ev_entry;
  logic [4:0]  ev_block;
  logic [31:0] ev_sequence;
  logic [15:0] ev_frame;
  logic [5:0]  ev_tile;
  logic [2:0]  ev_tiles_wide, ev_tiles_high;
  logic        hold_valid;
  logic [31:0] hold_sequence;
  logic [30:0] resyncs, header_errors;
  logic        parity_error;
  logic        parser_error_valid;
  logic [7:0]  parser_error_code;
  logic [15:0] parser_error_frame;

  logic [DECODERS-1:0]    job_valid, job_ready, done_valid, done_ready, done_rolled_back;
  logic [18:0]            job_record, job_out_addr;
  logic [1:0]             job_band;
  logic [2:0]             job_size_log2;
  logic [4:0]             job_planes;
  logic [6:0]             job_out_stride;
  logic [DECODERS*6-1:0]  done_passes;
  logic [DECODERS*20-1:0] done_cycles;

  logic        tj_valid, tj_ready, tj_damaged, tj_last_of_frame, tj_closed_by_loss;
  logic [2:0]  tj_buffer, tj_tiles_wide, tj_tiles_high;
  logic [15:0] tj_frame;
  logic [5:0]  tj_tile;
  logic [18:0] tj_lost_mask;
  logic [4:0]  tj_rolled_back, tj_lost;
  logic        ret_valid, ret_ready;
  logic        buffers_reclaim = 1'b0;
  longint      reclaim_at = -1;
  longint      reclaim_every = 0;
  logic [2:0]  ret_buffer;
  logic        release_valid;
  logic [31:0] release_sequence;
  logic [30:0] blocks_rolled_back, blocks_lost, tiles_damaged;
  logic        dispatch_error_valid;
  logic [7:0]  dispatch_error_code;
  logic [15:0] dispatch_error_frame;

  j2k_parser u_parser (
    .clk, .rst_n,
    .tok_valid, .tok_ready, .tok_kind, .tok_sequence, .tok_slot, .tok_length, .tok_first,
    .tok_last, .tok_frame, .tok_tile, .tok_offset(32'd0), .tok_marker(16'hFFFF),
    .rb_req_valid, .rb_req_ready, .rb_req_write, .rb_req_addr, .rb_req_wdata, .rb_req_byte_en,
    .rb_rsp_valid, .rb_rsp_rdata,
    .ra_req_valid, .ra_req_ready, .ra_req_write, .ra_req_addr, .ra_req_wdata, .ra_req_byte_en,
    .ra_rsp_valid, .ra_rsp_rdata,
    .ev_valid, .ev_ready, .ev_tile_close, .ev_entry, .ev_block, .ev_sequence, .ev_frame,
    .ev_tile, .ev_tiles_wide, .ev_tiles_high, .ev_header_error, .ev_last_of_frame,
    .ev_closed_by_loss, .hold_valid, .hold_sequence, .resyncs, .header_errors, .parity_error,
    .error_valid(parser_error_valid), .error_code(parser_error_code),
    .error_frame(parser_error_frame)
  );

  cb_dispatch #(.DECODERS(DECODERS)) u_dispatch (
    .clk, .rst_n,
    .ev_valid, .ev_ready, .ev_tile_close, .ev_entry, .ev_block, .ev_sequence, .ev_frame,
    .ev_tile, .ev_tiles_wide, .ev_tiles_high, .ev_header_error, .ev_last_of_frame,
    .ev_closed_by_loss, .hold_valid, .hold_sequence,
    .job_valid, .job_ready, .job_record, .job_band, .job_size_log2, .job_planes, .job_out_addr,
    .job_out_stride, .done_valid, .done_ready, .done_rolled_back, .done_passes, .done_cycles,
    .tj_valid, .tj_ready, .tj_buffer, .tj_frame, .tj_tile, .tj_tiles_wide, .tj_tiles_high,
    .tj_lost_mask, .tj_damaged, .tj_rolled_back, .tj_lost, .tj_last_of_frame, .tj_closed_by_loss,
    .ret_valid, .ret_ready, .ret_buffer, .buffers_reclaim, .release_valid, .release_sequence,
    .blocks_rolled_back, .blocks_lost, .tiles_damaged,
    .error_valid(dispatch_error_valid), .error_code(dispatch_error_code),
    .error_frame(dispatch_error_frame)
  );

  function automatic logic seq_later(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] d;
    d = a - b;
    return d != 0 && !d[31];
  endfunction

  // MEMORIES
  logic [35:0] ring [1024 * 384];
  logic [31:0] slot_seq [1024];
  logic [35:0] records [131072];
  logic [7:0]  payload [1 << 22];
  logic [31:0] issued_next;        // sequence of the next token to be issued
  logic        issued_any = 1'b0;

  // SLOT TOKENS
  int tok_file;
  int t_kind, t_seq, t_slot, t_len, t_first, t_last, t_frame, t_tile, t_index, t_nbad;
  int t_bad [4];
  bit tokens_done = 0;
  int gap;
  int end_wait_cycles = 400_000;
  int stream_ends = 0;

  task automatic fill_slot();
    for (int w = 0; w < 384; w++) begin
      logic [35:0] word;
      for (int lane = 0; lane < 4; lane++) begin
        int i;
        logic [7:0] b;
        logic p;
        i = w * 4 + (3 - lane);
        b = i < t_len ? payload[t_index + i] : 8'd0;
        p = ~^b;
        for (int k = 0; k < t_nbad; k++)
          if (t_bad[k] == i)
            p = ~p;
        word[lane * 9 +: 9] = {p, b};
      end
      ring[t_slot * 384 + w] = word;
    end
    slot_seq[t_slot] = t_seq;
  endtask

  initial begin
    tok_valid = 1'b0;
    tok_kind = '0;
    tok_sequence = '0;
    tok_slot = '0;
    tok_length = '0;
    tok_first = 1'b0;
    tok_last = 1'b0;
    tok_frame = '0;
    tok_tile = '0;
    wait (rst_n);
    forever begin
      int n;
      n = $fscanf(tok_file, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d\n", t_kind, t_seq, t_slot,
                  t_len, t_first, t_last, t_frame, t_tile, t_index, t_nbad, t_bad[0], t_bad[1],
                  t_bad[2], t_bad[3]);
      if (n != 14) begin
        $display("ERROR token file unreadable (%0d fields)", n);
        errors++;
        tokens_done = 1;
        break;
      end
      if (t_kind == 9) begin
        tokens_done = 1;
        break;
      end
      gap = $urandom_range(0, 40);
      repeat (gap) @(posedge clk);
      // the merge writes a slot only inside its window
      if (t_kind <= 1)
        while (release_valid && !seq_later(32'(release_sequence + 1024), 32'(t_seq))
               && 32'(t_seq) - release_sequence < 32'h0010_0000)
          @(posedge clk);
      if (t_kind == 0)
        fill_slot();
      tok_kind = 2'(t_kind);
      tok_sequence = t_seq;
      tok_slot = 10'(t_slot);
      tok_length = 11'(t_len);
      tok_first = t_first[0];
      tok_last = t_last[0];
      tok_frame = 16'(t_frame);
      tok_tile = 6'(t_tile);
      tok_valid = 1'b1;
      @(posedge clk);
      while (!tok_ready) @(posedge clk);
      #1;
      tok_valid = 1'b0;
      if (t_kind <= 1) begin
        issued_next = t_seq + 1;
        issued_any = 1'b1;
      end

      // The top level holds new-stream tokens until the release has carried
      // exactly the stream end sequence, and the bench does the same.
      if (t_kind == 3) begin : wait_stream_end
        int waited;
        waited = 0;
        while (!(release_valid && release_sequence == 32'(t_seq)) && waited < end_wait_cycles) begin
          @(posedge clk);
          waited++;
        end
        if (waited >= end_wait_cycles) begin
          $display("ERROR %0t release %0d (valid %0d) never reached stream end %0d (seg %0d match %0d in_packet %0d)",
                   $time, release_sequence, release_valid, t_seq, u_parser.seg_active,
                   u_parser.match, u_parser.in_packet);
          errors++;
        end
        stream_ends++;
      end
    end
  end

  // SRAM B READ PORT
  logic [20:0] rb_queue_addr [$];
  longint      rb_queue_time [$];
  longint      now = 0;
  longint      rb_last_time = 0;
  always @(posedge clk) now <= now + 1;

  always @(posedge clk) begin
    rb_rsp_valid <= 1'b0;
    if (rb_queue_time.size() != 0 && rb_queue_time[0] <= now) begin
      rb_rsp_valid <= 1'b1;
      rb_rsp_rdata <= ring[rb_queue_addr[0]];
      void'(rb_queue_addr.pop_front());
      void'(rb_queue_time.pop_front());
    end
    if (rb_req_valid && rb_req_ready) begin
      longint t;
      int slot;
      t = now + $urandom_range(3, 14);
      if (t <= rb_last_time)
        t = rb_last_time + 1;
      rb_last_time = t;
      rb_queue_addr.push_back(rb_req_addr);
      rb_queue_time.push_back(t);
      slot = int'(rb_req_addr) / 384;
      if (release_valid && seq_later(release_sequence, slot_seq[slot])) begin
        $display("ERROR %0t parser reads slot %0d (seq %0d) behind release %0d", $time, slot,
                 slot_seq[slot], release_sequence);
        errors++;
      end
    end
    rb_req_ready <= $urandom_range(0, 99) < 70;
  end

  // RING PARITY REPORTS
  // The bench follows the bytes the parser takes from the ring image itself.
  // A word with a lane failing parity must be reported once each time the
  // parser takes a byte of it after a byte of another word or a restart.
  int          parity_reports = 0;
  int          parity_expected = 0;
  int          taken_at;
  int          taken_slot;
  int          last_taken_word = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      last_taken_word = -1;
    end else begin
      if (parity_error)
        parity_reports++;
      if (u_parser.u_prefetch.restart) begin
        taken_at = int'(u_parser.u_prefetch.offset);
        taken_slot = int'(u_parser.u_prefetch.slot);
        last_taken_word = -1;
      end else if (u_parser.u_prefetch.take && u_parser.u_prefetch.byte_ok) begin
        if (!u_parser.u_prefetch.lost) begin
          int word;
          logic [35:0] w;
          word = taken_slot * 384 + taken_at / 4;
          w = ring[word];
          if (word != last_taken_word && (!(^w[35:27]) || !(^w[26:18]) || !(^w[17:9]) || !(^w[8:0])))
            parity_expected++;
          last_taken_word = word;
        end else begin
          last_taken_word = -1;
        end
        taken_at++;
      end
    end
  end

  // SRAM A WRITE PORT
  longint ra_queue_time [$];
  longint ra_last_time = 0;
  always @(posedge clk) begin
    ra_rsp_valid <= 1'b0;
    ra_rsp_rdata <= '0;
    if (ra_queue_time.size() != 0 && ra_queue_time[0] <= now) begin
      ra_rsp_valid <= 1'b1;
      void'(ra_queue_time.pop_front());
    end
    if (ra_req_valid && ra_req_ready) begin
      longint t;
      if (!ra_req_write || ra_req_byte_en != 4'hF || ra_req_addr < 19'h40000 || ra_req_addr >= 19'h60000) begin
        $display("ERROR bad record write at %h", ra_req_addr);
        errors++;
      end
      records[ra_req_addr - 19'h40000] <= ra_req_wdata;
      t = now + $urandom_range(3, 14);
      if (t <= ra_last_time)
        t = ra_last_time + 1;
      ra_last_time = t;
      ra_queue_time.push_back(t);
    end
    ra_req_ready <= $urandom_range(0, 99) < 80;
  end

  always @(posedge clk)
    if (parser_error_valid)
      $fdisplay(log_file, "error %0d frame %0d at seq %0d offset %0d", parser_error_code,
                parser_error_frame, u_parser.cur_seq, u_parser.cur_off);

  // PUBLISHED EVENTS
  // Closed tiles are released in close order. Each keeps its record entry,
  // because a reset restarts the parser's entries but not the tile count.
  typedef struct packed {
    logic [6:0] entry;
    logic       header;
  } closed_tile_t;

  logic [31:0]  block_seq [128 * 32];
  closed_tile_t closed_tiles [$];
  always @(posedge clk) begin
    if (ev_valid && ev_ready) begin
      if (ev_tile_close) begin
        $fdisplay(log_file, "close %0d %0d %0d %0d %0d %0d %0d", ev_frame, ev_tile, ev_tiles_wide,
                  ev_tiles_high, ev_header_error, ev_last_of_frame, ev_closed_by_loss);
        closed_tiles.push_back('{entry: ev_entry, header: ev_header_error});
      end else begin
        logic [35:0] w0;
        int base, n;
        base = int'(ev_entry) * 1024 + int'(ev_block) * 32;
        w0 = records[base];
        n = int'(w0[33:28]);
        block_seq[int'(ev_entry) * 32 + int'(ev_block)] = ev_sequence;
        if (!w0[35] || w0[34]) begin
          $display("ERROR published block %0d/%0d has record word 0 %h", ev_entry, ev_block, w0);
          errors++;
        end
        $fwrite(log_file, "block %0d %0d %0d %0d %0d %0d", ev_entry, ev_block, ev_sequence,
                w0[20:0], n, w0[27:23]);
        for (int p = 0; p < n; p++) begin
          logic [17:0] f;
          f = p[0] ? records[base + 1 + p / 2][17:0] : records[base + 1 + p / 2][35:18];
          $fwrite(log_file, " %0d:%0d", f[17], f[15:0]);
        end
        $fwrite(log_file, "\n");
      end
    end
  end

  // JOB FIELDS BY BLOCK, FROM THE TILE BUFFER LAYOUT
  int want_band [19] = '{0, 1, 2, 3, 1, 2, 3, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3};
  int want_size [19] = '{5, 5, 5, 5, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6};
  int want_planes [19] = '{13, 14, 14, 15, 14, 14, 15, 14, 14, 14, 14, 14, 14, 14, 14, 15, 15, 15, 15};
  int want_stride [19] = '{16, 16, 16, 16, 32, 32, 32, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64};
  int want_offset [19] = '{'h7E00, 'h7800, 'h7A00, 'h7C00, 'h6000, 'h6800, 'h7000,
                           'h0000, 'h0020, 'h1000, 'h1020, 'h2000, 'h2020, 'h3000, 'h3020,
                           'h4000, 'h4020, 'h5000, 'h5020};
  // -1 until a decoder takes the block, so an entry never written matches no buffer
  int block_buffer [128 * 32];
  initial for (int i = 0; i < 128 * 32; i++) block_buffer[i] = -1;

  // DECODER MODELS
  int          busy_left [DECODERS];
  logic [31:0] busy_seq [DECODERS];
  int          jobs_started = 0;
  initial for (int i = 0; i < DECODERS; i++) busy_left[i] = -1;

  assign done_passes = '0;
  assign done_cycles = '0;
  // with +rollback every fifth job reports a rolled-back block
  bit          rollback = 0;
  int          busy_buffer [DECODERS];
  int          rolled_tally [8];
  int          rolled_total = 0;
  logic [DECODERS-1:0] rolled_flag = '0;
  assign done_rolled_back = rolled_flag;
  initial for (int i = 0; i < 8; i++) rolled_tally[i] = 0;

  always @(posedge clk) begin
    for (int i = 0; i < DECODERS; i++) begin
      if (job_valid[i] && job_ready[i]) begin : take_job
        int entry, c, base, n, total;
        logic [35:0] w0;
        logic [31:0] last_seq;
        entry = int'(job_record[16:10]);
        c = int'(job_record[9:5]);
        base = int'(job_record) - 32'h40000;
        w0 = records[base];
        n = int'(w0[33:28]);
        // a decoder stops at the first erased pass, so only the passes before it count
        total = 0;
        for (int p = 0; p < n; p++) begin
          logic [17:0] f;
          f = p[0] ? records[base + 1 + p / 2][17:0] : records[base + 1 + p / 2][35:18];
          if (f[17])
            break;
          total += int'(f[15:0]);
        end
        busy_seq[i] = block_seq[entry * 32 + c];
        block_buffer[entry * 32 + c] = int'(job_out_addr[17:15]);
        if (c > 18 || job_record[18:17] != 2'b10 || job_record[4:0] != 0 || job_out_addr[18]
            || int'(job_band) != want_band[c] || int'(job_size_log2) != want_size[c]
            || int'(job_planes) != want_planes[c] || int'(job_out_stride) != want_stride[c]
            || int'(job_out_addr[14:0]) != want_offset[c]) begin
          $display("ERROR job fields of block %0d: record %h band %0d size %0d planes %0d addr %h stride %0d",
                   c, job_record, job_band, job_size_log2, job_planes, job_out_addr, job_out_stride);
          errors++;
        end
        last_seq = busy_seq[i] + 32'((int'(w0[10:0]) + (total > 0 ? total - 1 : 0)) / 1448);
        if (!w0[35] || w0[34]) begin
          $display("ERROR decoder %0d got block with record %h", i, w0);
          errors++;
        end
        if (total > 0 && !seq_later(issued_next, last_seq)) begin
          $display("ERROR %0t block %0d/%0d dispatched before slot %0d arrived", $time, entry, c,
                   last_seq);
          errors++;
        end
        busy_left[i] = $urandom_range(20, 600);
        busy_buffer[i] = int'(job_out_addr[17:15]);
        rolled_flag[i] <= rollback && jobs_started % 5 == 0;
        jobs_started++;
      end
      if (busy_left[i] > 0) begin
        busy_left[i]--;
        if (release_valid && seq_later(release_sequence, busy_seq[i])) begin
          $display("ERROR %0t release %0d passed busy decoder %0d at %0d", $time,
                   release_sequence, i, busy_seq[i]);
          errors++;
        end
      end
      if (done_valid[i] && done_ready[i]) begin
        busy_left[i] = -1;
        if (done_rolled_back[i]) begin
          rolled_tally[busy_buffer[i]]++;
          rolled_total++;
        end
      end
    end
  end

  always_comb
    for (int i = 0; i < DECODERS; i++) begin
      job_ready[i] = busy_left[i] < 0;
      done_valid[i] = busy_left[i] == 0;
    end

  // TILE JOBS AND BUFFER RETURN
  int tiles_out = 0;
  int return_wait = -1;
  logic [2:0] return_buffer [$];
  // a wavelet reset drops every buffer it had not returned
  always @(posedge clk) begin
    buffers_reclaim <= 1'b0;
    if (reclaim_at >= 0 && now >= reclaim_at && return_buffer.size() != 0) begin
      $display("reclaim at %0d with %0d buffers out", now, return_buffer.size());
      reclaim_at = reclaim_every > 0 ? now + reclaim_every : -1;
      return_buffer.delete();
      return_wait = -1;
      buffers_reclaim <= !$test$plusargs("no_reclaim");
    end
  end

  always @(posedge clk) begin
    ret_valid <= 1'b0;
    if (tj_valid && tj_ready) begin : tile_job
      closed_tile_t closed;
      $fdisplay(log_file, "job %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", tj_frame, tj_tile,
                tj_tiles_wide, tj_tiles_high, tj_lost_mask, tj_damaged, tj_rolled_back, tj_lost,
                tj_last_of_frame, tj_closed_by_loss);
      return_buffer.push_back(tj_buffer);
      if (closed_tiles.size() == 0) begin
        $display("ERROR tile job %0d/%0d without a tile close", tj_frame, tj_tile);
        errors++;
        closed = '0;
      end else
        closed = closed_tiles.pop_front();
      if (int'(tj_rolled_back) != rolled_tally[tj_buffer]
          || tj_damaged != (tj_lost_mask != '0 || tj_rolled_back != '0 || closed.header)) begin
        $display("ERROR tile job %0d/%0d rolled %0d damaged %0d, expected rolled %0d", tj_frame,
                 tj_tile, tj_rolled_back, tj_damaged, rolled_tally[tj_buffer]);
        errors++;
      end
      rolled_tally[tj_buffer] = 0;
      for (int c = 0; c < 19; c++)
        if (!tj_lost_mask[c] && block_buffer[int'(closed.entry) * 32 + c] != int'(tj_buffer)) begin
          $display("ERROR tile job %0d/%0d in buffer %0d, block %0d written to buffer %0d", tj_frame,
                   tj_tile, tj_buffer, c, block_buffer[int'(closed.entry) * 32 + c]);
          errors++;
        end
      tiles_out++;
    end
    if (return_buffer.size() != 0) begin
      if (return_wait < 0)
        return_wait = $urandom_range(0, 300);
      else if (return_wait == 0) begin
        ret_valid <= 1'b1;
        ret_buffer <= return_buffer.pop_front();
        return_wait = -1;
      end else
        return_wait--;
    end
    tj_ready <= $urandom_range(0, 99) < 50;
  end

  always @(posedge clk)
    if ($test$plusargs("trace_hold") && hold_sequence != $past(hold_sequence))
      $display("%0t hold %0d state %0d in_packet %0d seg %0d match %0d cur %0d off %0d/%0d q %0d",
               $time, hold_sequence, u_parser.state, u_parser.in_packet, u_parser.seg_active,
               u_parser.match, u_parser.cur_seq, u_parser.cur_off, u_parser.cur_len,
               u_dispatch.head_seq_ok);

  // a block waiting in the event register is still ahead of the release
  always @(posedge clk)
    if (ev_valid && !ev_tile_close && release_valid && seq_later(release_sequence, ev_sequence)
        && release_sequence - ev_sequence < 32'h0010_0000) begin
      $display("ERROR %0t release %0d passed waiting block %0d/%0d at %0d", $time,
               release_sequence, ev_entry, ev_block, ev_sequence);
      errors++;
    end

  // release only moves forward within a stream
  logic [31:0] last_release;
  logic        last_release_valid = 1'b0;
  always @(posedge clk) begin
    if (release_valid) begin
      // a jump of more than 2^20 is a new stream after a stream end
      if (last_release_valid && seq_later(last_release, release_sequence)
          && last_release - release_sequence < 32'h0010_0000) begin
        $display("ERROR %0t release went back from %0d to %0d (parser state %0d hold %0d)", $time,
                 last_release, release_sequence, u_parser.state, hold_sequence);
        errors++;
      end
      last_release <= release_sequence;
      last_release_valid <= 1'b1;
    end
  end

  // RESET IN MID-TRAFFIC
  // Every domain resets together, so the memory models and decoders drop
  // their work too. The token source keeps its token valid across the reset.
  int reset_at = 0;
  task automatic mid_reset();
    @(negedge clk);
    rst_n = 1'b0;
    rb_queue_addr.delete();
    rb_queue_time.delete();
    ra_queue_time.delete();
    for (int i = 0; i < DECODERS; i++)
      busy_left[i] = -1;
    return_buffer.delete();
    return_wait = -1;
    closed_tiles.delete();
    for (int i = 0; i < 128 * 32; i++)
      block_buffer[i] = -1;
    last_release_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    $display("reset at %0d", now);
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("prefix=%s", prefix))
      prefix = "stream";
    if (!$value$plusargs("tiles=%d", tiles_expected))
      tiles_expected = 0;
    if (!$value$plusargs("reclaim_at=%d", reclaim_at))
      reclaim_at = -1;
    rollback = $test$plusargs("rollback");
    if (!$value$plusargs("limit=%d", limit_cycles))
      limit_cycles = 20_000_000;
    if (!$value$plusargs("reclaim_every=%d", reclaim_every))
      reclaim_every = 0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $readmemh({prefix, ".payload"}, payload);
    tok_file = $fopen({prefix, ".tokens"}, "r");
    log_file = $fopen({prefix, ".log"}, "w");
    if (tok_file == 0 || log_file == 0) begin
      $display("ERROR cannot open %s files", prefix);
      $finish;
    end
    for (int i = 0; i < 1024; i++)
      slot_seq[i] = 0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    if ($value$plusargs("reset_at=%d", reset_at))
      fork
        begin
          repeat (reset_at) @(posedge clk);
          mid_reset();
        end
      join_none
    fork
      begin
        wait (tokens_done && (reset_at > 0 || tiles_out >= tiles_expected));
        if (reset_at > 0)
          wait (u_parser.state == 0 && !tok_valid && u_dispatch.queue_empty
                && u_dispatch.order_head == u_dispatch.order_tail && !tj_valid);
        repeat (2000) @(posedge clk);
      end
      begin
        repeat (limit_cycles) @(posedge clk);
        $display("ERROR time-out with %0d of %0d tiles", tiles_out, tiles_expected);
        errors++;
      end
    join_any
    $fdisplay(log_file, "counters %0d %0d", resyncs, header_errors);
    $fdisplay(log_file, "dispatch %0d %0d %0d", blocks_rolled_back, blocks_lost, tiles_damaged);
    $fclose(log_file);
    repeat (2) @(posedge clk);
    if (parity_reports != parity_expected) begin
      $display("ERROR %0d ring parity reports, %0d words taken with a failing lane", parity_reports,
               parity_expected);
      errors++;
    end
    if (int'(blocks_rolled_back) != rolled_total) begin
      $display("ERROR BLOCKS_ROLLED_BACK %0d, decoders reported %0d", blocks_rolled_back,
               rolled_total);
      errors++;
    end
    $display("parser_tb: %0d tiles, %0d jobs, %0d stream ends, resyncs %0d, header errors %0d, parity reports %0d, %0d bench errors",
             tiles_out, jobs_started, stream_ends, resyncs, header_errors, parity_reports, errors);
    $finish;
  end

endmodule
