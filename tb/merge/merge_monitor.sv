// Summary of every output transfer of path_merge, printed at the end of a run to compare two builds.
module merge_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        token_valid,
  input logic        token_ready,
  input logic [1:0]  token_kind,
  input logic [31:0] token_sequence,
  input logic [9:0]  token_slot,
  input logic [10:0] token_length,
  input logic        token_first,
  input logic        token_last,
  input logic [15:0] token_frame,
  input logic [5:0]  token_tile,
  input logic [31:0] token_offset,
  input logic [15:0] token_marker,
  input logic        req_valid,
  input logic        req_ready,
  input logic [20:0] req_addr,
  input logic [35:0] req_wdata,
  input logic        event_valid,
  input logic [7:0]  event_code,
  input logic [15:0] event_frame,
  input logic        frame_time_valid,
  input logic [15:0] frame_time_frame,
  input logic [30:0] merge_accepted,
  input logic [30:0] merge_duplicates,
  input logic [30:0] merge_late,
  input logic [30:0] merge_lost,
  input logic [30:0] merge_restarts,
  input logic [1:0]  fifo_valid,
  input logic [1:0]  fifo_ready,
  input logic        tick
);

  // Each channel keeps a count and a hash of its transfers in order.
  function automatic logic [63:0] mix(input logic [63:0] hash, input logic [127:0] entry);
    logic [63:0] h;
    h = hash;
    for (int i = 0; i < 4; i++)
      h = (h ^ 64'(entry[32 * i +: 32])) * 64'h0000_0100_0000_01B3;
    return h;
  endfunction

  // A frame_end or lost token carries only some of its fields.
  logic [127:0] token_entry;

  always_comb begin
    unique case (token_kind)
      2'd0: token_entry = {token_kind, token_sequence, token_slot, token_length, token_first, token_last, token_frame,
                           token_tile, token_offset, token_marker};
      2'd1: token_entry = 128'({token_kind, token_sequence, token_slot});
      2'd2: token_entry = 128'({token_kind, token_frame});
      default: token_entry = 128'({token_kind, token_sequence});
    endcase
  end

  logic [63:0] token_hash = '0, write_hash = '0, event_hash = '0, time_hash = '0;
  longint      token_count = 0, write_count = 0, event_count = 0, time_count = 0;
  longint      cycles = 0, busy_cycles = 0, header_cycles = 0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      if (token_valid && token_ready) begin
        token_hash  <= mix(token_hash, token_entry);
        token_count <= token_count + 1;
      end
      if (req_valid && req_ready) begin
        write_hash  <= mix(write_hash, 128'({req_addr, req_wdata}));
        write_count <= write_count + 1;
      end
      if (event_valid) begin
        event_hash  <= mix(event_hash, 128'({event_code, event_frame}));
        event_count <= event_count + 1;
      end
      if (frame_time_valid) begin
        time_hash  <= mix(time_hash, 128'(frame_time_frame));
        time_count <= time_count + 1;
      end
    end
  end

  final begin
    $display("monitor: counters %0d %0d %0d %0d %0d", merge_accepted, merge_duplicates, merge_late, merge_lost,
             merge_restarts);
    $display("monitor: tokens %0d %h, ring writes %0d %h, events %0d %h, frame times %0d %h", token_count,
             token_hash, write_count, write_hash, event_count, event_hash, time_count, time_hash);
  end

endmodule

bind path_merge merge_monitor monitor (.*);
