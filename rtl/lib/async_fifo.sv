// Dual-clock FIFO with Gray-coded pointers and an optional commit and abort mode.
module async_fifo #(
  parameter  int    WIDTH     = 36,
  parameter  int    DEPTH     = 16,
  parameter  bit    BLOCK_RAM = DEPTH > 64,
  parameter  bit    COMMIT    = 1'b0,
  localparam int    AW        = $clog2(DEPTH)
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             wr_commit,
  input  logic             wr_abort,
  output logic             wr_full,
  output logic [AW:0]      wr_free,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty,
  output logic             rd_drained,
  output logic             rd_commit       // one pulse per commit that becomes readable
);

  localparam int PIPE      = BLOCK_RAM ? 2 : 1;
  localparam int SLOTS     = PIPE + 2;

  typedef logic [AW:0] ptr_t;

  function automatic ptr_t to_gray(ptr_t value);
    return value ^ (value >> 1);
  endfunction

  // Each bit is its own XOR reduction, which maps to a LUT tree. The chained
  // form was mapped as a chain of AW LUTs on the crossing's full path.
  function automatic ptr_t from_gray(ptr_t value);
    ptr_t result;
    for (int i = 0; i <= AW; i++) result[i] = ^(value >> i);
    return result;
  endfunction

  // Pointers and their crossing registers have no reset. They start at zero
  // from configuration, and a reset of either side never moves them
  // backwards, so the other side always sees a consistent count.
  /* verilator lint_off PROCASSINIT */
  ptr_t wr_ptr        = '0;
  ptr_t wr_commit_ptr = '0;
  ptr_t wr_ptr_plus1  = ptr_t'(1);
  ptr_t rd_ptr        = '0;
  ptr_t rd_gray       = '0;
  ptr_t flush_target  = '0;
  logic flushing      = 1'b1;
  logic [2:0] wr_settle = '0;
  logic wr_live_q     = 1'b0;
  logic [2:0] rd_settle = '0;
  logic rd_hold_q     = 1'b1;
  ptr_t rd_ptr_wr     = '0;
  logic full_q        = 1'b0;
  ptr_t free_q        = ptr_t'(DEPTH);
  /* verilator lint_on PROCASSINIT */

  // WRITE SIDE
  // wr_settle samples the reset level without an asynchronous clear, so the
  // pointer logic only ever sees it change on a wr_clk edge.
  logic       wr_live;
  ptr_t       rd_gray_sync;
  logic       wr_push;
  ptr_t       wr_ptr_next;
  ptr_t       used_q;
  logic       full_now;
  logic       full_after_push;

  always_ff @(posedge wr_clk) wr_settle <= {wr_settle[1:0], wr_rst_n};

  // The last settle stage is the live flag itself, so the pointer and
  // commit logic see a register and not the AND of the chain.
  always_ff @(posedge wr_clk) wr_live_q <= &{wr_settle, wr_rst_n};

  assign wr_live = wr_live_q;

  for (genvar i = 0; i <= AW; i++) begin : g_rd_gray_sync
    sync_bit u_sync (.clk(wr_clk), .rst_n(1'b1), .d(rd_gray[i]), .q(rd_gray_sync[i]));
  end

  // Full and free space come from registers that lag the read pointer,
  // which only errs towards full. wr_free can read one low.
  always_comb begin
    full_now        = wr_ptr[AW] != rd_ptr_wr[AW] && wr_ptr[AW-1:0] == rd_ptr_wr[AW-1:0];
    full_after_push = wr_ptr_plus1[AW] != rd_ptr_wr[AW] &&
                      wr_ptr_plus1[AW-1:0] == rd_ptr_wr[AW-1:0];
    used_q          = wr_ptr - rd_ptr_wr;
  end

  always_ff @(posedge wr_clk) begin
    rd_ptr_wr <= from_gray(rd_gray_sync);
    full_q    <= wr_push ? full_after_push : full_now;
    free_q    <= used_q >= ptr_t'(DEPTH) ? '0 : ptr_t'(DEPTH - 1) - used_q;
  end

  assign wr_full     = full_q;
  assign wr_free     = free_q;
  // Ready is cleared through a flip-flop's asynchronous reset instead of a
  // gate on wr_rst_n, which would put the reset net across the die into
  // every writer's path. live_q equals wr_live outside reset.
  /* verilator lint_off PROCASSINIT */
  logic live_q = 1'b0;
  /* verilator lint_on PROCASSINIT */

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) live_q <= 1'b0;
    else           live_q <= &wr_settle[2:0];
  end
  /* verilator lint_on SYNCASYNCNET */

  assign wr_ready    = live_q && !full_q;
  assign wr_push     = wr_valid && wr_ready;
  assign wr_ptr_next = wr_push ? wr_ptr_plus1 : wr_ptr;

  // A reset drops everything written since the last commit. wr_ptr_plus1
  // is kept as its own register to take the adder out of the full path.
  always_ff @(posedge wr_clk) begin
    if (COMMIT && (!wr_live || wr_abort)) begin
      wr_ptr       <= wr_commit_ptr;
      wr_ptr_plus1 <= wr_commit_ptr + 1'b1;
    end else if (wr_push) begin
      wr_ptr       <= wr_ptr_plus1;
      wr_ptr_plus1 <= wr_ptr_plus1 + 1'b1;
    end
    if (COMMIT && wr_live && wr_commit && !wr_abort) wr_commit_ptr <= wr_ptr_next;
  end

  // READ SIDE VIEW OF THE WRITE POINTER
  ptr_t wr_visible;  // registered in both modes

  if (COMMIT) begin : g_commit
    logic unused_src_ready;
    logic unused_dst_valid;

    // A commit can move the pointer by a whole datagram at once, so it
    // crosses as one value through a handshake instead of in Gray code.
    handshake_sync #(.WIDTH(AW + 1)) u_commit_sync (
      .src_clk(wr_clk), .src_rst_n(1'b1), .src_valid(1'b1), .src_ready(unused_src_ready),
      .src_data(wr_commit_ptr),
      .dst_clk(rd_clk), .dst_rst_n(1'b1), .dst_valid(unused_dst_valid), .dst_data(wr_visible)
    );
  end else begin : g_plain
    /* verilator lint_off PROCASSINIT */
    ptr_t wr_gray = '0;
    ptr_t wr_visible_q = '0;
    /* verilator lint_on PROCASSINIT */
    ptr_t wr_gray_sync;

    always_ff @(posedge wr_clk) wr_gray <= to_gray(wr_ptr);

    for (genvar i = 0; i <= AW; i++) begin : g_wr_gray_sync
      sync_bit u_sync (.clk(rd_clk), .rst_n(1'b1), .d(wr_gray[i]), .q(wr_gray_sync[i]));
    end
    always_ff @(posedge rd_clk) wr_visible_q <= from_gray(wr_gray_sync);
    assign wr_visible = wr_visible_q;
  end

  // READ SIDE CONTROL
  logic              rd_hold;
  logic [PIPE-1:0]   pipe_valid;
  logic [$clog2(SLOTS+1)-1:0] count;
  logic [$clog2(SLOTS+1)-1:0] pending;
  logic              issue;
  logic              discard;
  logic              land;
  logic              take;
  logic [WIDTH-1:0]  landing_data;

  // The reset level is also sampled on purpose, see the note on wr_settle.
  // The last settle stage is the hold itself, so the read issue and every
  // RAM read enable see a register and not the AND of the chain.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge rd_clk) rd_settle <= {rd_settle[1:0], rd_rst_n};
  always_ff @(posedge rd_clk) rd_hold_q <= !(&{rd_settle, rd_rst_n});
  /* verilator lint_on SYNCASYNCNET */

  assign rd_hold = rd_hold_q;

  // A read-side reset flushes every entry that was visible when it ended.
  // The target follows the write pointer until then, so the flush never
  // passes the write pointer and ends within DEPTH cycles under any load.
  always_ff @(posedge rd_clk) begin
    if (rd_hold)                          flushing <= 1'b1;
    else if (rd_ptr == flush_target)      flushing <= 1'b0;
    if (rd_hold || !flushing) flush_target <= wr_visible;
  end

  assign discard = flushing && rd_ptr != flush_target;

  // COMMITS SEEN ON THE READ SIDE
  // Commits seen during the read hold belong to the flush and give no pulse.
  // Each commit moves wr_visible on its own, because commits are at least a
  // minimum Ethernet frame apart and the handshake completes well within that.
  if (COMMIT) begin : g_commit_seen
    /* verilator lint_off PROCASSINIT */
    ptr_t visible_seen = '0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge rd_clk) visible_seen <= wr_visible;

    assign rd_commit = !rd_hold && wr_visible != visible_seen;
  end else begin : g_no_commit_seen
    assign rd_commit = 1'b0;
  end

  always_comb begin
    pending = count;
    for (int i = 0; i < PIPE; i++) pending = pending + pipe_valid[i];
  end

  assign issue = !rd_hold && !flushing && rd_ptr != wr_visible && int'(pending) < SLOTS;
  assign land  = pipe_valid[PIPE-1];
  assign take  = rd_valid && rd_ready;

  ptr_t rd_ptr_plus1;

  always_comb rd_ptr_plus1 = rd_ptr + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (issue || discard) rd_ptr <= rd_ptr_plus1;
    rd_gray <= to_gray(rd_ptr);
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) pipe_valid <= '0;
    else           pipe_valid <= PIPE'({pipe_valid, issue});
  end

  // STORAGE
  if (BLOCK_RAM) begin : g_block
    localparam int BW     = block_width(WIDTH, DEPTH);
    localparam int BAW    = BW == 18 ? 10 : BW == 9 ? 11 : BW == 4 ? 12 : BW == 2 ? 13 : 14;
    localparam int COLS   = (WIDTH + BW - 1) / BW;
    localparam int RAW    = AW < BAW ? AW : BAW;
    localparam int ROWS   = 1 << (AW - RAW);

    logic [COLS*BW-1:0] row_data [ROWS];
    logic [AW-1:0]      rd_addr;
    logic [AW-1:0]      landing_addr [PIPE];

    assign rd_addr = rd_ptr[AW-1:0];

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic row_write;
      logic row_read;
      // Reads run on every cycle, pipe_valid tracks which ones count.
      assign row_read = !rd_hold;
      if (ROWS == 1) begin : g_one
        assign row_write = wr_push;
      end else begin : g_many
        assign row_write = wr_push && wr_ptr[AW-1:RAW] == (AW - RAW)'(r);
      end
      for (genvar c = 0; c < COLS; c++) begin : g_col
        logic [BW-1:0] column_in;
        assign column_in = BW'((COLS*BW)'(wr_data) >> (c * BW));
        block_ram #(.WIDTH(BW)) u_ram (
          .wr_clk(wr_clk), .wr_en(row_write),
          .wr_addr((BAW)'(wr_ptr[RAW-1:0])), .wr_data(column_in),
          .rd_clk(rd_clk), .rd_en(row_read),
          .rd_addr((BAW)'(rd_addr[RAW-1:0])), .rd_data(row_data[r][c*BW +: BW])
        );
      end
    end

    // Row select follows the read through the two RAM stages.
    always_ff @(posedge rd_clk) begin
      landing_addr[0] <= rd_addr;
      for (int i = 1; i < PIPE; i++) landing_addr[i] <= landing_addr[i - 1];
    end

    if (ROWS == 1) begin : g_mux_one
      assign landing_data = row_data[0][WIDTH-1:0];
    end else begin : g_mux_many
      assign landing_data = row_data[landing_addr[PIPE-1][AW-1:RAW]][WIDTH-1:0];
    end
  end else begin : g_lut
    logic [WIDTH-1:0] storage [DEPTH];
    logic [WIDTH-1:0] stage;

    always_ff @(posedge wr_clk) begin
      if (wr_push) storage[wr_ptr[AW-1:0]] <= wr_data;
    end

    always_ff @(posedge rd_clk) begin
      if (issue) stage <= storage[rd_ptr[AW-1:0]];
    end

    assign landing_data = stage;
  end

  // OUTPUT QUEUE
  // Entry 0 drives rd_data directly, so the output comes from a register.
  // rd_valid is a register too, and rd_ready only selects between two
  // targets that are decoded from registers, because the reader's ready is
  // usually late and every entry's enable depends on it.
  logic [WIDTH-1:0] queue [SLOTS];
  logic [SLOTS-1:0] land_if_take;   // the landing word goes here if one leaves
  logic [SLOTS-1:0] land_if_hold;
  logic             valid_q;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      land_if_take[i] = land && i == int'(count) - 1;
      land_if_hold[i] = land && i == int'(count);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      count   <= '0;
      valid_q <= 1'b0;
    end else begin
      count   <= count + land - take;
      valid_q <= count + land - take != 0;
    end
  end

  always_ff @(posedge rd_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (take) begin
        if (land_if_take[i])    queue[i] <= landing_data;
        else if (i < SLOTS - 1) queue[i] <= queue[i + 1];
      end else if (land_if_hold[i]) begin
        queue[i] <= landing_data;
      end
    end
  end

  assign rd_valid   = valid_q;
  assign rd_data    = queue[0];
  assign rd_empty   = !rd_valid;
  assign rd_drained = !rd_hold && !flushing && count == 0 && pipe_valid == '0 && rd_ptr == wr_visible;

  // BLOCK SHAPE
  // Pick the DP16KD aspect ratio that needs the fewest blocks, with at most
  // two rows where possible. The static placer of nextpnr did not converge
  // on four rows muxed into one output.
  function automatic int block_width(int width, int depth);
    int best_width = 18;
    int best_cost  = 1 << 30;
    int candidate;
    int rows;
    int cost;
    for (int i = 0; i < 5; i++) begin
      candidate = i == 0 ? 1 : i == 1 ? 2 : i == 2 ? 4 : i == 3 ? 9 : 18;
      rows = (depth + (16384 / (candidate == 18 ? 16 : candidate == 9 ? 8 : candidate)) - 1) /
             (16384 / (candidate == 18 ? 16 : candidate == 9 ? 8 : candidate));
      cost = ((width + candidate - 1) / candidate) * rows + (rows > 2 ? 1000 : 0);
      if (cost < best_cost) begin
        best_cost  = cost;
        best_width = candidate;
      end
    end
    return best_width;
  endfunction

endmodule
