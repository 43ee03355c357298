// Code-block dispatcher that feeds the tier-1 decoders and releases tiles in order.
module cb_dispatch #(
  parameter int DECODERS = 16,        // a multiple of four, at most 16
  parameter int BUILT    = DECODERS   // slots 0 to BUILT-1 have a decoder
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // published blocks and released tiles from j2k_parser
  input  logic                    ev_valid,
  output logic                    ev_ready,
  input  logic                    ev_tile_close,
  input  logic [6:0]              ev_entry,
  input  logic [4:0]              ev_block,
  input  logic [31:0]             ev_sequence,
  input  logic [15:0]             ev_frame,
  input  logic [5:0]              ev_tile,
  input  logic [2:0]              ev_tiles_wide,
  input  logic [2:0]              ev_tiles_high,
  input  logic                    ev_header_error,
  input  logic                    ev_last_of_frame,
  input  logic                    ev_closed_by_loss,
  input  logic                    hold_valid,
  input  logic [31:0]             hold_sequence,

  // decoder jobs, one field bus shared by all decoders
  output logic [DECODERS-1:0]     job_valid,
  input  logic [DECODERS-1:0]     job_ready,
  output logic [18:0]             job_record,
  output logic [1:0]              job_band,
  output logic [2:0]              job_size_log2,
  output logic [4:0]              job_planes,
  output logic [18:0]             job_out_addr,
  output logic [6:0]              job_out_stride,

  input  logic [DECODERS-1:0]     done_valid,
  output logic [DECODERS-1:0]     done_ready,
  input  logic [DECODERS-1:0]     done_rolled_back,
  input  logic [DECODERS*6-1:0]   done_passes,
  input  logic [DECODERS*20-1:0]  done_cycles,

  // tile jobs to idwt53 and buffers coming back
  output logic                    tj_valid,
  input  logic                    tj_ready,
  output logic [2:0]              tj_buffer,
  output logic [15:0]             tj_frame,
  output logic [5:0]              tj_tile,
  output logic [2:0]              tj_tiles_wide,
  output logic [2:0]              tj_tiles_high,
  output logic [18:0]             tj_lost_mask,
  output logic                    tj_damaged,
  output logic [4:0]              tj_rolled_back,
  output logic [4:0]              tj_lost,
  output logic                    tj_last_of_frame,
  output logic                    tj_closed_by_loss,

  input  logic                    ret_valid,
  output logic                    ret_ready,
  input  logic [2:0]              ret_buffer,
  input  logic                    buffers_reclaim,  // idwt53 was reset, its buffers come back

  // ring release to path_merge
  output logic                    release_valid,
  output logic [31:0]             release_sequence,

  output logic [30:0]             blocks_rolled_back,
  output logic [30:0]             blocks_lost,
  output logic [30:0]             tiles_damaged,
  output logic                    error_valid,
  output logic [7:0]              error_code,
  output logic [15:0]             error_frame
);

  // Pass counts and cycle counts are for the register bus and the model, not for dispatch.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_done;
  assign unused_done = ^{done_passes, done_cycles};
  /* verilator lint_on UNUSEDSIGNAL */

  localparam int BUFFERS = 8;
  localparam int QUEUE = 64;
  localparam logic [7:0] ERR_TILE_DAMAGED = 8'h20;

  // BLOCK GEOMETRY
  // Offsets are the subband bases of the tile buffer plus the block's corner.
  function automatic logic [14:0] block_offset(input logic [4:0] c);
    logic [14:0] corner;
    case (c >= 5'd7 ? 2'(3'(c - 5'd7) & 3'd3) : 2'd0)
      2'd0: corner = 15'h0000;
      2'd1: corner = 15'h0020;
      2'd2: corner = 15'h1000;
      default: corner = 15'h1020;
    endcase
    case (c)
      5'd0: block_offset = 15'h7E00;
      5'd1: block_offset = 15'h7800;
      5'd2: block_offset = 15'h7A00;
      5'd3: block_offset = 15'h7C00;
      5'd4: block_offset = 15'h6000;
      5'd5: block_offset = 15'h6800;
      5'd6: block_offset = 15'h7000;
      5'd7, 5'd8, 5'd9, 5'd10: block_offset = 15'h0000 + corner;
      5'd11, 5'd12, 5'd13, 5'd14: block_offset = 15'h2000 + corner;
      default: block_offset = 15'h4000 + corner;
    endcase
  endfunction

  function automatic logic [1:0] block_band(input logic [4:0] c);
    if (c == 5'd0)
      block_band = 2'd0;
    else if (c == 5'd1 || c == 5'd4)
      block_band = 2'd1;
    else if (c == 5'd2 || c == 5'd5)
      block_band = 2'd2;
    else if (c <= 5'd6)
      block_band = 2'd3;
    else if (c <= 5'd10)
      block_band = 2'd1;
    else if (c <= 5'd14)
      block_band = 2'd2;
    else
      block_band = 2'd3;
  endfunction


  // TILE CONTEXTS
  // Counts per buffer, and the tile fields in allocation order, which is
  // also the order of release.
  logic [BUFFERS-1:0] buffer_free;
  logic [4:0]         done_count [BUFFERS];
  logic [4:0]         rolled_count [BUFFERS];

  logic [2:0]         order_buffer [BUFFERS];   // LUT RAM, no reset
  logic [BUFFERS-1:0] order_closed;
  logic [BUFFERS-1:0] buffer_in_order;          // allocated and not yet released
  logic [3:0]         order_head;
  logic [3:0]         order_tail;
  logic [2:0]         order_newest;

  logic               alloc_open;
  logic [2:0]         alloc_buffer;
  logic [18:0]        open_published;
  logic [4:0]         open_count;
  logic [2:0]         first_free;
  logic               any_free;

  logic [2:0]         close_slot;
  assign order_newest = 3'(order_tail - 4'd1);
  assign close_slot = alloc_open ? order_newest : order_tail[2:0];

  // The fields of a closed tile are written once at its close and read only
  // at the head of the order, so they live in LUT RAM without a reset. The
  // lost count is 19 less the published count.
  typedef struct packed {
    logic [18:0] published;
    logic [4:0]  count;
    logic [15:0] frame;
    logic [5:0]  tile;
    logic [2:0]  wide;
    logic [2:0]  high;
    logic        header;
    logic        last;
    logic        loss;
  } tile_fields_t;

  tile_fields_t order_fields [BUFFERS];
  tile_fields_t close_fields;
  tile_fields_t head_fields;
  logic         close_write;

  always_ff @(posedge clk)
    if (close_write)
      order_fields[close_slot] <= close_fields;

  always_comb begin
    first_free = '0;
    any_free = 1'b0;
    for (int i = BUFFERS - 1; i >= 0; i--)
      if (buffer_free[i]) begin
        first_free = 3'(i);
        any_free = 1'b1;
      end
  end

  // OUTSTANDING BLOCKS IN PUBLISH ORDER
  // A finished block writes the lap bit of its queue index (bit 6) into
  // queue_lap, and the head is done when the bit there equals its own lap
  // bit. A slot therefore needs no clearing when it is reused. The LUT RAM
  // has no reset, so every entry is set to 1 (done in the lap before lap 0)
  // in the first 64 cycles after the reset, and no event is taken until then.
  logic [31:0]      queue_seq [QUEUE];
  logic             queue_lap [QUEUE];
  logic [6:0]       clear_step;
  logic             clearing;
  logic             head_done;
  logic [6:0]       queue_head;
  logic [6:0]       queue_tail;
  logic             queue_empty;
  logic             queue_full;
  logic [31:0]      head_seq;
  logic             head_seq_ok;

  assign clearing    = !clear_step[6];
  assign head_done   = queue_lap[queue_head[5:0]] == queue_head[6];
  assign queue_empty = queue_head == queue_tail;
  assign queue_full = queue_tail[5:0] == queue_head[5:0] && queue_tail[6] != queue_head[6];

  logic        enqueue;
  logic [31:0] enqueue_seq;

  always_ff @(posedge clk) begin
    if (enqueue)
      queue_seq[queue_tail[5:0]] <= enqueue_seq;
    head_seq <= queue_seq[queue_head[5:0]];
  end

  // DECODERS
  // Every signal to a decoder comes from a flip-flop, and no decoder output
  // reaches another decoder's input within a cycle. Each group of four
  // decoders has its own done register, so the long wires across the decoder
  // array run only between registers.
  localparam int GROUP = 4;
  localparam int GROUPS = DECODERS / GROUP;

  logic [DECODERS-1:0] busy;
  logic [6:0]          decoder_queue [DECODERS];   // LUT RAM, no reset
  logic [2:0]          decoder_buffer [DECODERS];  // LUT RAM, no reset
  logic                job_write;
  logic [3:0]          idle_decoder;
  logic                any_idle;
  logic                job_start;
  logic                job_pending;
  logic [3:0]          job_decoder;

  // A slot without a decoder never looks idle, because its job_ready is tied
  // low and a job given to it would stay pending for ever.
  always_comb begin
    idle_decoder = '0;
    any_idle = 1'b0;
    for (int i = BUILT - 1; i >= 0; i--)
      if (!busy[i]) begin
        idle_decoder = 4'(i);
        any_idle = 1'b1;
      end
  end

  // JOB START
  // The job fields are held until the decoder has taken the job, because a
  // new event is accepted only when no job is pending.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      job_valid <= '0;
    else
      for (int i = 0; i < DECODERS; i++)
        job_valid[i] <= (job_valid[i] && !job_ready[i]) || (job_start && job_decoder == 4'(i));

  assign job_pending = job_start || |job_valid;

  // DONE COLLECTION
  // A group takes the done of its lowest waiting decoder into its register
  // and acknowledges it a cycle later. The register stays full until the
  // decoder has left its done state, so the same done is never taken twice.
  logic [GROUPS-1:0] group_full;
  logic [GROUPS-1:0] group_rolled;
  logic [3:0]        group_decoder [GROUPS];
  logic [GROUPS-1:0] group_taken;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP-1:0] offered;
    logic [GROUP-1:0] ack;
    logic [1:0]       pick;
    logic             full;
    logic             rolled;

    assign offered = done_valid[g * GROUP +: GROUP];

    always_comb begin
      pick = '0;
      for (int i = GROUP - 1; i >= 0; i--)
        if (offered[i])
          pick = 2'(i);
    end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        ack <= '0;
        full <= 1'b0;
        rolled <= 1'b0;
      end else begin
        ack <= '0;
        if (group_taken[g])
          full <= 1'b0;
        if (!full && offered != '0) begin
          ack[pick] <= 1'b1;
          full <= 1'b1;
          rolled <= done_rolled_back[g * GROUP + int'(pick)];
        end
      end

    always_ff @(posedge clk)
      if (!full)
        group_decoder[g] <= 4'(g * GROUP) + 4'(pick);

    assign done_ready[g * GROUP +: GROUP] = ack;
    assign group_full[g] = full;
    assign group_rolled[g] = rolled;
  end

  // lowest full group not taken in the previous cycle
  logic [3:0] next_group_decoder;
  logic       next_group_rolled;
  logic       next_group_taken;
  logic [GROUPS-1:0] next_group_pick;
  always_comb begin
    next_group_decoder = '0;
    next_group_rolled = 1'b0;
    next_group_taken = 1'b0;
    next_group_pick = '0;
    for (int g = GROUPS - 1; g >= 0; g--)
      if (group_full[g] && !group_taken[g]) begin
        next_group_decoder = group_decoder[g];
        next_group_rolled = group_rolled[g];
        next_group_taken = 1'b1;
        next_group_pick = GROUPS'(1) << g;
      end
  end

  logic       done_hit;
  logic [3:0] done_decoder;
  logic       done_hit_rolled;
  logic       done_taken;
  logic [6:0] done_queue;
  logic [2:0] done_buffer;
  logic       done_rolled;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      group_taken <= '0;
      done_hit <= 1'b0;
      done_decoder <= '0;
      done_hit_rolled <= 1'b0;
    end else begin
      group_taken <= next_group_pick;
      done_hit <= next_group_taken;
      done_decoder <= next_group_decoder;
      done_hit_rolled <= next_group_rolled;
    end

  // EVENT ACCEPT
  logic can_place;
  logic [2:0] event_buffer;
  assign can_place = alloc_open || any_free;
  assign event_buffer = alloc_open ? alloc_buffer : first_free;
  // Ready is registered from the state of the previous cycle and dropped after
  // each accept, so at most one event is taken every two cycles. Anything that
  // changed in between (a decoder done, a buffer back) only frees resources.
  // A tile close waits for a free decoder too, because the kind of the next
  // event is not known a cycle ahead.
  logic ready_q;
  assign ev_ready = ready_q;
  assign enqueue = ev_valid && ev_ready && !ev_tile_close;
  assign enqueue_seq = ev_sequence;

  // TILE RELEASE
  logic [2:0]  head_slot;
  logic [2:0]  release_buffer;
  logic        release_ok;
  logic [18:0] release_lost;
  logic [4:0]  release_rolled;
  logic        release_damaged;
  assign head_slot = order_head[2:0];
  assign head_fields = order_fields[head_slot];
  assign release_buffer = order_buffer[head_slot];
  assign release_lost = ~head_fields.published;
  assign release_rolled = rolled_count[release_buffer];
  assign release_damaged = head_fields.header || head_fields.count != 5'd19 || release_rolled != 5'd0;
  // The head check is registered and dropped for a cycle after each release,
  // so it never sees the entry that was just popped.
  logic        head_ready;
  logic [2:0]  head_buffer;
  logic [4:0]  head_rolled;
  logic        head_damaged;
  logic [18:0] head_lost_mask;
  logic [4:0]  head_lost;
  logic [15:0] head_frame;
  logic [5:0]  head_tile;
  logic [2:0]  head_wide;
  logic [2:0]  head_high;
  logic        head_last;
  logic        head_loss;
  logic        count_damaged;
  logic [4:0]  count_lost;
  assign release_ok = head_ready && !tj_valid;

  assign ret_ready = 1'b1;

  // Buffers still in the release order or in the tile job register are kept
  // by a reclaim.
  logic [BUFFERS-1:0] buffer_held;
  always_comb begin
    buffer_held = buffer_in_order;
    if (tj_valid)
      buffer_held[tj_buffer] = 1'b1;
  end

  always_ff @(posedge clk)
    if (ev_valid && ev_ready && !alloc_open)
      order_buffer[order_tail[2:0]] <= first_free;

  logic [1:0]  hold_delay_valid;
  logic [31:0] hold_delay [2];

  // Counters stop at their maximum on the carry out of the increment
  logic [31:0] rolled_back_next;
  logic [31:0] damaged_next;
  logic [31:0] lost_next;
  assign rolled_back_next = {1'b0, blocks_rolled_back} + 32'd1;
  assign damaged_next     = {1'b0, tiles_damaged} + 32'd1;
  assign lost_next        = {1'b0, blocks_lost} + 32'(count_lost);

  assign close_write  = ev_valid && ev_ready && ev_tile_close;
  assign close_fields = {alloc_open ? open_published : 19'd0, alloc_open ? open_count : 5'd0,
                         ev_frame, ev_tile, ev_tiles_wide, ev_tiles_high, ev_header_error,
                         ev_last_of_frame, ev_closed_by_loss};

  assign job_write = ev_valid && ev_ready && !ev_tile_close;

  always_ff @(posedge clk)
    if (done_taken)
      queue_lap[done_queue[5:0]] <= done_queue[6];
    else if (clearing)
      queue_lap[clear_step[5:0]] <= 1'b1;

  always_ff @(posedge clk)
    if (job_write) begin
      decoder_queue[idle_decoder]  <= queue_tail;
      decoder_buffer[idle_decoder] <= event_buffer;
    end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_free <= '1;
      for (int i = 0; i < BUFFERS; i++) begin
        done_count[i] <= '0;
        rolled_count[i] <= '0;
      end
      order_closed <= '0;
      buffer_in_order <= '0;
      order_head <= '0;
      order_tail <= '0;
      alloc_open <= 1'b0;
      alloc_buffer <= '0;
      open_published <= '0;
      open_count <= '0;
      clear_step <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      head_seq_ok <= 1'b0;
      head_ready <= 1'b0;
      head_buffer <= '0;
      head_rolled <= '0;
      head_damaged <= 1'b0;
      head_lost_mask <= '0;
      head_lost <= '0;
      head_frame <= '0;
      head_tile <= '0;
      head_wide <= '0;
      head_high <= '0;
      head_last <= 1'b0;
      head_loss <= 1'b0;
      ready_q <= 1'b0;
      count_damaged <= 1'b0;
      count_lost <= '0;
      busy <= '0;
      job_start <= 1'b0;
      job_decoder <= '0;
      done_taken <= 1'b0;
      done_queue <= '0;
      done_buffer <= '0;
      done_rolled <= 1'b0;
      job_record <= '0;
      job_band <= '0;
      job_size_log2 <= '0;
      job_planes <= '0;
      job_out_addr <= '0;
      job_out_stride <= '0;
      tj_valid <= 1'b0;
      tj_buffer <= '0;
      tj_frame <= '0;
      tj_tile <= '0;
      tj_tiles_wide <= '0;
      tj_tiles_high <= '0;
      tj_lost_mask <= '0;
      tj_damaged <= 1'b0;
      tj_rolled_back <= '0;
      tj_lost <= '0;
      tj_last_of_frame <= 1'b0;
      tj_closed_by_loss <= 1'b0;
      hold_delay_valid <= '0;
      hold_delay[0] <= '0;
      hold_delay[1] <= '0;
      release_valid <= 1'b0;
      release_sequence <= '0;
      blocks_rolled_back <= '0;
      blocks_lost <= '0;
      tiles_damaged <= '0;
      error_valid <= 1'b0;
      error_code <= '0;
      error_frame <= '0;
    end else begin
      error_valid <= 1'b0;
      job_start <= 1'b0;

      ready_q <= can_place && !(ev_valid && ev_ready) && !job_pending && any_idle && !queue_full
                 && !clearing;

      // event from the parser
      if (ev_valid && ev_ready) begin
        if (!alloc_open) begin
          alloc_open <= 1'b1;
          alloc_buffer <= first_free;
          buffer_free[first_free] <= 1'b0;
          buffer_in_order[first_free] <= 1'b1;
          order_closed[order_tail[2:0]] <= 1'b0;
          order_tail <= order_tail + 4'd1;
          done_count[first_free] <= '0;
          rolled_count[first_free] <= '0;
        end
        if (ev_tile_close) begin
          alloc_open <= 1'b0;
          open_published <= '0;
          open_count <= '0;
          order_closed[close_slot] <= 1'b1;
        end else begin
          open_published <= (alloc_open ? open_published : 19'd0) | (19'd1 << ev_block);
          open_count <= (alloc_open ? open_count : 5'd0) + 5'd1;
          queue_tail <= queue_tail + 7'd1;
          busy[idle_decoder] <= 1'b1;
          job_start <= 1'b1;
          job_decoder <= idle_decoder;
          job_record <= {2'b10, ev_entry, ev_block, 5'd0};
          job_band <= block_band(ev_block);
          job_size_log2 <= ev_block <= 5'd3 ? 3'd5 : 3'd6;
          job_planes <= block_band(ev_block) == 2'd0 ? 5'd13
                        : block_band(ev_block) == 2'd3 ? 5'd15 : 5'd14;
          job_out_addr <= {1'b0, event_buffer, block_offset(ev_block)};
          job_out_stride <= ev_block <= 5'd3 ? 7'd16 : ev_block <= 5'd6 ? 7'd32 : 7'd64;
        end
      end

      // decoder results, applied a cycle after they are taken
      done_taken <= done_hit;
      done_queue <= decoder_queue[done_decoder];
      done_buffer <= decoder_buffer[done_decoder];
      done_rolled <= done_hit_rolled;
      if (done_hit)
        busy[done_decoder] <= 1'b0;
      if (done_taken) begin
        done_count[done_buffer] <= done_count[done_buffer] + 5'd1;
        if (done_rolled) begin
          rolled_count[done_buffer] <= rolled_count[done_buffer] + 5'd1;
          if (!rolled_back_next[31])
            blocks_rolled_back <= rolled_back_next[30:0];
        end
      end

      // oldest block retires once done
      if (clearing && !done_taken)
        clear_step <= clear_step + 7'd1;

      if (!queue_empty && head_done)
        queue_head <= queue_head + 7'd1;

      // The queue read is one cycle late, so its value is used only after the
      // queue has been non-empty for a cycle. A stale head is an older block,
      // which only holds the ring back a little longer.
      head_seq_ok <= !queue_empty;
      hold_delay_valid <= {hold_delay_valid[0], hold_valid};
      hold_delay[0] <= hold_sequence;
      hold_delay[1] <= hold_delay[0];
      release_valid <= head_seq_ok || hold_delay_valid[1];
      release_sequence <= head_seq_ok ? head_seq : hold_delay[1];

      // tile job
      if (tj_valid && tj_ready)
        tj_valid <= 1'b0;
      head_ready <= order_head != order_tail && order_closed[head_slot]
                    && done_count[release_buffer] == head_fields.count && !release_ok;
      head_buffer <= release_buffer;
      head_rolled <= release_rolled;
      head_damaged <= release_damaged;
      head_lost_mask <= release_lost;
      head_lost <= 5'd19 - head_fields.count;
      head_frame <= head_fields.frame;
      head_tile <= head_fields.tile;
      head_wide <= head_fields.wide;
      head_high <= head_fields.high;
      head_last <= head_fields.last;
      head_loss <= head_fields.loss;
      count_damaged <= 1'b0;
      count_lost <= '0;
      if (count_damaged && !damaged_next[31])
        tiles_damaged <= damaged_next[30:0];
      if (lost_next[31])
        blocks_lost <= '1;
      else
        blocks_lost <= lost_next[30:0];

      if (release_ok) begin
        tj_valid <= 1'b1;
        tj_buffer <= head_buffer;
        tj_frame <= head_frame;
        tj_tile <= head_tile;
        tj_tiles_wide <= head_wide;
        tj_tiles_high <= head_high;
        tj_lost_mask <= head_lost_mask;
        tj_damaged <= head_damaged;
        tj_rolled_back <= head_rolled;
        tj_lost <= head_lost;
        tj_last_of_frame <= head_last;
        tj_closed_by_loss <= head_loss;
        order_closed[head_slot] <= 1'b0;
        buffer_in_order[head_buffer] <= 1'b0;
        order_head <= order_head + 4'd1;
        count_lost <= head_lost;
        count_damaged <= head_damaged;
        error_valid <= head_damaged;
        error_code <= ERR_TILE_DAMAGED;
        error_frame <= head_frame;
      end

      if (ret_valid)
        buffer_free[ret_buffer] <= 1'b1;
      if (buffers_reclaim)
        buffer_free <= ~buffer_held;
    end
  end

endmodule
