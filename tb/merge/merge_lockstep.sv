// Two path_merge builds side by side on the same inputs, every output compared on every edge.
module path_merge_lockstep #(
  parameter int DEAD_TICKS = 100_000
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  fifo_valid,
  output logic [1:0]  fifo_ready,
  input  logic [35:0] fifo_data [2],
  input  logic [1:0]  port_reset,
  output logic [1:0]  port_reset_ack,
  input  logic        tick,
  input  logic [23:0] tick_count,
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [20:0] req_addr,
  output logic [35:0] req_wdata,
  output logic [3:0]  req_byte_en,
  input  logic        rsp_valid,
  input  logic [35:0] rsp_rdata,
  output logic        token_valid,
  input  logic        token_ready,
  output logic [1:0]  token_kind,
  output logic [31:0] token_sequence,
  output logic [9:0]  token_slot,
  output logic [10:0] token_length,
  output logic        token_first,
  output logic        token_last,
  output logic [15:0] token_frame,
  output logic [5:0]  token_tile,
  output logic [31:0] token_offset,
  output logic [15:0] token_marker,
  input  logic        release_valid,
  input  logic [31:0] release_sequence,
  output logic        frame_time_valid,
  output logic [15:0] frame_time_frame,
  output logic [23:0] frame_time_tick,
  output logic [30:0] merge_accepted,
  output logic [30:0] merge_duplicates,
  output logic [30:0] merge_late,
  output logic [30:0] merge_lost,
  output logic [30:0] merge_restarts,
  output logic [31:0] read_sequence,
  output logic [7:0]  stream,
  output logic        stream_locked,
  output logic        event_valid,
  output logic [7:0]  event_code,
  output logic [15:0] event_frame
);

  // DESIGN UNDER TEST
  path_merge #(.DEAD_TICKS(DEAD_TICKS)) core (.*);

  // REFERENCE
  logic [1:0]  ref_fifo_ready, ref_port_reset_ack;
  logic        ref_req_valid, ref_req_write;
  logic [20:0] ref_req_addr;
  logic [35:0] ref_req_wdata;
  logic [3:0]  ref_req_byte_en;
  logic        ref_token_valid;
  logic [1:0]  ref_token_kind;
  logic [31:0] ref_token_sequence, ref_token_offset;
  logic [9:0]  ref_token_slot;
  logic [10:0] ref_token_length;
  logic        ref_token_first, ref_token_last;
  logic [15:0] ref_token_frame, ref_token_marker;
  logic [5:0]  ref_token_tile;
  logic        ref_frame_time_valid;
  logic [15:0] ref_frame_time_frame;
  logic [23:0] ref_frame_time_tick;
  logic [30:0] ref_counts [5];
  logic [31:0] ref_read_sequence;
  logic [7:0]  ref_stream;
  logic        ref_stream_locked, ref_event_valid;
  logic [7:0]  ref_event_code;
  logic [15:0] ref_event_frame;

  path_merge_reference #(.DEAD_TICKS(DEAD_TICKS)) reference (
    .clk, .rst_n, .fifo_valid, .fifo_ready(ref_fifo_ready), .fifo_data,
    .port_reset, .port_reset_ack(ref_port_reset_ack), .tick, .tick_count,
    .req_valid(ref_req_valid), .req_ready, .req_write(ref_req_write), .req_addr(ref_req_addr),
    .req_wdata(ref_req_wdata), .req_byte_en(ref_req_byte_en), .rsp_valid, .rsp_rdata,
    .token_valid(ref_token_valid), .token_ready, .token_kind(ref_token_kind),
    .token_sequence(ref_token_sequence), .token_slot(ref_token_slot), .token_length(ref_token_length),
    .token_first(ref_token_first), .token_last(ref_token_last), .token_frame(ref_token_frame),
    .token_tile(ref_token_tile), .token_offset(ref_token_offset), .token_marker(ref_token_marker),
    .release_valid, .release_sequence,
    .frame_time_valid(ref_frame_time_valid), .frame_time_frame(ref_frame_time_frame),
    .frame_time_tick(ref_frame_time_tick),
    .merge_accepted(ref_counts[0]), .merge_duplicates(ref_counts[1]), .merge_late(ref_counts[2]),
    .merge_lost(ref_counts[3]), .merge_restarts(ref_counts[4]),
    .read_sequence(ref_read_sequence), .stream(ref_stream), .stream_locked(ref_stream_locked),
    .event_valid(ref_event_valid), .event_code(ref_event_code), .event_frame(ref_event_frame)
  );

  // COMPARE
  // The outputs are sampled just before each edge, where the bench samples
  // them. Data fields count only while their valid is high, because
  // registers without a reset start from different random values.
  logic [511:0] outputs, ref_outputs;

  assign outputs = {fifo_ready, port_reset_ack, req_valid, token_valid, frame_time_valid, event_valid,
                    req_valid ? {req_write, req_addr, req_wdata, req_byte_en} : 62'd0,
                    token_valid ? {token_kind, token_sequence, token_slot, token_length, token_first, token_last,
                                   token_frame, token_tile, token_offset, token_marker} : 127'd0,
                    frame_time_valid ? {frame_time_frame, frame_time_tick} : 40'd0,
                    event_valid ? {event_code, event_frame} : 24'd0,
                    merge_accepted, merge_duplicates, merge_late, merge_lost, merge_restarts,
                    read_sequence, stream, stream_locked};
  assign ref_outputs = {ref_fifo_ready, ref_port_reset_ack, ref_req_valid, ref_token_valid, ref_frame_time_valid,
                        ref_event_valid,
                        ref_req_valid ? {ref_req_write, ref_req_addr, ref_req_wdata, ref_req_byte_en} : 62'd0,
                        ref_token_valid ? {ref_token_kind, ref_token_sequence, ref_token_slot, ref_token_length,
                                           ref_token_first, ref_token_last, ref_token_frame, ref_token_tile,
                                           ref_token_offset, ref_token_marker} : 127'd0,
                        ref_frame_time_valid ? {ref_frame_time_frame, ref_frame_time_tick} : 40'd0,
                        ref_event_valid ? {ref_event_code, ref_event_frame} : 24'd0,
                        ref_counts[0], ref_counts[1], ref_counts[2], ref_counts[3], ref_counts[4],
                        ref_read_sequence, ref_stream, ref_stream_locked};

  logic reset_seen = 1'b0;
  longint edges = 0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (rst_n && reset_seen) begin
      edges <= edges + 1;
      if (outputs !== ref_outputs) begin
        $display("FAIL lockstep: outputs differ from the reference at edge %0d: %h", edges, outputs ^ ref_outputs);
        $fatal(1, "lockstep mismatch");
      end
    end
  end

  final $display("lockstep: %0d edges compared", edges);

endmodule
