// Request scheduling of the SRAM controller, without the pin cells.
module sram_ctrl_core #(
  parameter int PORTS     = 4,
  parameter int ADDR_BITS = 21,
  parameter int RUN       = 1,   // grants in a row to one port in one direction
  parameter int SLOTS     = 0,   // wheel length, 0 for plain round robin
  parameter logic [63:0] WHEEL = '0  // port of each wheel slot, slot 0 in the low nibble
) (
  input  logic                           mem_clk,
  input  logic                           rst_n,

  input  logic [PORTS-1:0]               req_valid,
  output logic [PORTS-1:0]               req_ready,
  input  logic [PORTS-1:0]               req_write,
  input  logic [PORTS-1:0][ADDR_BITS-1:0] req_addr,
  input  logic [PORTS-1:0][35:0]         req_wdata,
  input  logic [PORTS-1:0][3:0]          req_byte_en,
  output logic [PORTS-1:0]               rsp_valid,
  output logic [35:0]                    rsp_rdata,  // shared by all ports
  output logic                           rsp_write,  // the response is to a write

  // To sram_io, one cycle ahead of the pins
  output logic [ADDR_BITS-1:0]           io_addr,
  output logic                           io_ce_n,
  output logic                           io_we_n,
  output logic [3:0]                     io_bw_n,
  output logic [35:0]                    io_wdata,
  output logic                           io_drive,
  input  logic [35:0]                    io_rdata
);

  localparam int PW = PORTS > 1 ? $clog2(PORTS) : 1;
  localparam int REQUEST = 1 + ADDR_BITS + 36 + 4;
  localparam int RW = RUN > 1 ? $clog2(RUN + 1) : 1;

  // Edges from the issue of a request to its response. The request is
  // registered in the I/O cells. Read data is captured on sram_rd_clk just
  // after the third mem_clk edge from the I/O launch, since the FPGA output
  // delay counts twice, and moves into mem_clk on the fourth.
  localparam int LATENCY = 5;

  // PORT BUFFERS
  // Two entries per port. The arbiter decides from registers only, so no
  // path runs from a client's req_valid into the round robin, and ready is
  // raised when the entry granted for the next cycle makes room, which keeps
  // one request per cycle for a single port. req_ready comes straight from a
  // flip-flop.
  logic [REQUEST-1:0] slot_word [PORTS][2];
  logic [PORTS-1:0]   write_slot;
  logic [PORTS-1:0]   read_slot;
  logic [1:0]         count [PORTS];
  logic [1:0]         count_next [PORTS];
  logic [PORTS-1:0]   accept;
  logic [PORTS-1:0]   granted;     // its head entry leaves in this cycle
  logic [PORTS-1:0]   eligible;    // an entry still waits after this cycle

  assign accept = req_valid & req_ready;

  always_ff @(posedge mem_clk) begin
    for (int p = 0; p < PORTS; p++)
      if (accept[p])
        slot_word[p][write_slot[p]] <= {req_write[p], req_addr[p], req_wdata[p], req_byte_en[p]};
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      count_next[p] = count[p] + 2'(accept[p]) - 2'(granted[p]);
      eligible[p]   = count[p][1] || (count[p][0] && !granted[p]);
    end
  end

  // ARBITRATION
  // Round robin over the ports that still hold a request after this cycle,
  // or the wheel below when SLOTS is set, decided a cycle ahead as a one-hot
  // grant. The grant is registered together with the slot it reads. A port
  // keeps the grant for up to RUN requests of one direction, so a run of
  // writes after reads pays one bus turnaround. Under round robin a waiting
  // port is served within PORTS - 1 runs of the others.
  logic [PORTS-1:0]     after_last;     // ports above the last grant
  logic [PORTS-1:0]     masked;
  logic [PORTS-1:0]     below_masked;   // a masked port below this one
  logic [PORTS-1:0]     below_plain;
  logic                 any_masked;
  logic                 any_eligible;
  logic [PORTS-1:0]     grant;
  logic [PORTS-1:0]     after_grant;
  logic [PORTS-1:0]     head_write;     // the head entry after this cycle is a write
  logic [PW-1:0]        choice;
  logic                 found;
  logic                 chosen_write;
  logic                 grant_next;
  logic [1:0]           select [PORTS];
  logic [REQUEST-1:0]   chosen_word;    // the head entry leaving in this cycle
  logic                 issue_valid;
  logic                 issue_write;
  logic [ADDR_BITS-1:0] issue_addr;
  logic [35:0]          issue_wdata;
  logic [3:0]           issue_byte_en;
  logic [PW-1:0]        issue_port;
  logic                 parked;         // that write waits in the issue registers
  logic                 turnaround;
  logic [PORTS-1:0]     rotate;         // the round robin's choice
  logic [PORTS-1:0]     turn;           // the choice of the wheel
  logic                 stay;           // the run goes on in the next cycle

  // The ports above the winner are those with a candidate below them, so
  // the next mask comes from the same terms as the grant.
  always_comb begin
    logic [PORTS-1:0] lower;

    masked       = eligible & after_last;
    any_masked   = masked != '0;
    any_eligible = eligible != '0;
    for (int i = 0; i < PORTS; i++) begin
      lower           = PORTS'((64'd1 << i) - 64'd1);
      below_masked[i] = (masked & lower) != '0;
      below_plain[i]  = (eligible & lower) != '0;
      head_write[i]   = slot_word[i][read_slot[i] ^ granted[i]][REQUEST-1];
    end
    rotate      = any_masked ? masked & ~below_masked : eligible & ~below_plain;
    after_grant = any_masked ? below_masked : below_plain;
  end

  // RUNS
  // The run goes on while its port still holds a request of the same
  // direction. The round robin mask is left at the run's first grant.
  if (RUN > 1) begin : g_run
    logic [PORTS-1:0] run_port;     // port of the last grant
    logic             run_write;    // and its direction
    logic [RW-1:0]    run_length;   // grants in the current run

    always_comb begin
      stay = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (run_port[p] && eligible[p] && head_write[p] == run_write) stay = 1'b1;
      stay  = stay && int'(run_length) < RUN;
      grant = stay ? run_port : SLOTS > 0 ? turn : rotate;
    end

    always_ff @(posedge mem_clk or negedge rst_n) begin
      if (!rst_n) begin
        run_port   <= '0;
        run_write  <= 1'b0;
        run_length <= '0;
      end else if (grant_next) begin
        run_port   <= grant;
        run_write  <= (grant & head_write) != '0;
        run_length <= stay ? run_length + 1'b1 : RW'(1);
      end
    end
  end else begin : g_single
    assign stay  = 1'b0;
    assign grant = SLOTS > 0 ? turn : rotate;
  end

  // BUS TURNAROUND
  // A write right behind a read would drive the data pins while the SRAM
  // still releases them (tCHZ). Such a write is taken into the issue
  // registers but held there for one idle cycle, and the arbiter skips that
  // cycle. The write bit of the chosen entry is registered with the grant,
  // so the test uses registers only and stays off the arbiter's path.
  always_comb begin
    chosen_word = '0;
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 2; k++)
        chosen_word = chosen_word | ({REQUEST{select[p][k]}} & slot_word[p][k]);
  end

  assign turnaround = found && chosen_write && issue_valid && !issue_write && !parked;
  assign grant_next = any_eligible && !turnaround;

  always_ff @(posedge mem_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready    <= '0;
      found        <= 1'b0;
      chosen_write <= 1'b0;
      choice       <= '0;
      granted      <= '0;
      write_slot   <= '0;
      read_slot    <= '0;
      after_last   <= '0;
      for (int p = 0; p < PORTS; p++) begin
        count[p]  <= '0;
        select[p] <= '0;
      end
    end else begin
      found        <= grant_next;
      chosen_write <= (grant & head_write) != '0;
      write_slot   <= write_slot ^ accept;
      read_slot    <= read_slot ^ granted;
      if (grant_next && !stay) after_last <= after_grant;
      for (int p = 0; p < PORTS; p++) begin
        if (grant[p]) choice <= PW'(p);
        count[p]     <= count_next[p];
        granted[p]   <= grant[p] && !turnaround;
        select[p][0] <= grant[p] && !turnaround && (read_slot[p] ^ granted[p]) == 1'b0;
        select[p][1] <= grant[p] && !turnaround && (read_slot[p] ^ granted[p]) == 1'b1;
        req_ready[p] <= !count_next[p][1] || (grant[p] && !turnaround);
      end
    end
  end

  // REQUEST STAGE

  always_ff @(posedge mem_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      parked      <= 1'b0;
    end else begin
      issue_valid <= parked || (found && !turnaround);
      parked      <= turnaround;
    end
  end

  always_ff @(posedge mem_clk) begin
    if (!parked) begin
      {issue_write, issue_addr, issue_wdata, issue_byte_en} <= chosen_word;
      issue_port <= choice;
    end
  end

  // WRITE DATA DELAY
  // Write data reaches the I/O registers two cycles after its address. The
  // delay has no reset, so a write already at the pins gets its data even
  // when a reset arrives in between.
  /* verilator lint_off PROCASSINIT */
  logic [1:0]        drive_delay = '0;
  /* verilator lint_on PROCASSINIT */
  logic [1:0][35:0]  wdata_delay;

  always_ff @(posedge mem_clk) begin
    drive_delay <= {drive_delay[0], issue_valid && issue_write};
    wdata_delay <= {wdata_delay[0], issue_wdata};
  end

  // RESPONSE TRACKING
  logic [LATENCY-1:0]           track_valid;
  logic [LATENCY-1:0][PW-1:0]   track_port;
  logic [LATENCY-1:0]           track_write;
  logic [35:0]                  rdata;

  always_ff @(posedge mem_clk or negedge rst_n) begin
    if (!rst_n) track_valid <= '0;
    else        track_valid <= {track_valid[LATENCY-2:0], issue_valid};
  end

  always_ff @(posedge mem_clk) begin
    track_port  <= {track_port[LATENCY-2:0], issue_port};
    track_write <= {track_write[LATENCY-2:0], issue_write};
  end

  always_comb begin
    rsp_valid = '0;
    if (track_valid[LATENCY-1]) rsp_valid[track_port[LATENCY-1]] = 1'b1;
  end

  assign rsp_rdata = rdata;
  assign rsp_write = track_write[LATENCY-1];

`ifndef SYNTHESIS
  // A write must never be issued in the cycle after a read. The check is
  // armed by the first reset, because the registers start at random values.
  logic issued_read;
  /* verilator lint_off PROCASSINIT */
  logic armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge mem_clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_read <= 1'b0;
      armed       <= 1'b1;
    end else begin
      issued_read <= issue_valid && !issue_write;
      if (armed && issue_valid && issue_write && issued_read)
        $fatal(1, "sram_ctrl_core: write issued right after a read, no bus turnaround");
    end
  end
`endif

  // I/O SIDE
  assign io_addr  = issue_addr;
  assign io_ce_n  = !issue_valid;
  // The strobes are gated with the request, because a holding register that
  // has never been loaded has no reset value.
  assign io_we_n  = !(issue_valid && issue_write);
  assign io_bw_n  = issue_valid ? ~issue_byte_en : 4'hF;
  assign io_wdata = wdata_delay[1];
  assign io_drive = drive_delay[1];
  assign rdata    = io_rdata;

  // WHEEL
  // The slots are visited in turn and each names a port, so a port with
  // several slots gets that share of the grants while it requests. A slot
  // whose port holds no request is passed over in the same cycle, and a port
  // without a slot is never served. The round robin mask is then left
  // unused and is removed in synthesis.
  if (SLOTS > 0) begin : g_wheel
    logic [SLOTS-1:0] wanted;         // the port of the slot holds a request
    logic [SLOTS-1:0] after_pick;     // slots above the last grant
    logic [SLOTS-1:0] ahead;
    logic [SLOTS-1:0] below_ahead;    // a slot ahead below this one
    logic [SLOTS-1:0] below_wanted;
    logic [SLOTS-1:0] pick;
    logic [SLOTS-1:0] after_next;
    logic             any_ahead;

    always_comb begin
      logic [SLOTS-1:0] lower;

      for (int i = 0; i < SLOTS; i++) wanted[i] = eligible[PW'(WHEEL[4*i +: 4])];
      ahead     = wanted & after_pick;
      any_ahead = ahead != '0;
      for (int i = 0; i < SLOTS; i++) begin
        lower           = SLOTS'((64'd1 << i) - 64'd1);
        below_ahead[i]  = (ahead & lower) != '0;
        below_wanted[i] = (wanted & lower) != '0;
      end
      pick       = any_ahead ? ahead & ~below_ahead : wanted & ~below_wanted;
      after_next = any_ahead ? below_ahead : below_wanted;

      turn = '0;
      for (int i = 0; i < SLOTS; i++) turn[PW'(WHEEL[4*i +: 4])] = turn[PW'(WHEEL[4*i +: 4])] | pick[i];
    end

    always_ff @(posedge mem_clk or negedge rst_n) begin
      if (!rst_n)                   after_pick <= '0;
      else if (grant_next && !stay) after_pick <= after_next;
    end
  end else begin : g_round_robin
    assign turn = '0;
  end

endmodule
