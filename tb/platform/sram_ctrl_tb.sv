`timescale 1ns / 1ps

module sram_ctrl_tb #(
  parameter int  PORTS     = 4,
  parameter int  ADDR_BITS = 12,
  parameter real PHASE_NS  = 2.167,  // sram_rd_clk after mem_clk
  parameter real BOARD_NS  = 5.9,    // FPGA output delay and flight to the SRAM
  parameter int  CYCLES    = 40000,
  parameter int  RUN       = 1,
  parameter int  SLOTS     = 0,
  parameter logic [63:0] WHEEL = '0,
  // Least grants of each port per SHARE_CYCLES under full load with the
  // directions of SRAM B, one nibble a port from port 0. Zero skips the test.
  parameter logic [15:0] SHARE = '0,
  parameter int  SHARE_CYCLES = 9
);

  localparam int PW = $clog2(PORTS);
  localparam int SPAN = 64;  // addresses in use, so that requests collide

  logic mem_clk = 0, sram_rd_clk = 0;
  logic rst_n = 1;

  initial #1 rst_n = 0;

  always #(6.667 / 2) mem_clk = ~mem_clk;
  always @(mem_clk) sram_rd_clk <= #(PHASE_NS) mem_clk;

  logic [PORTS-1:0]                req_valid = '0;
  logic [PORTS-1:0]                req_ready;
  logic [PORTS-1:0]                req_write = '0;
  logic [PORTS-1:0][ADDR_BITS-1:0] req_addr = '0;
  logic [PORTS-1:0][35:0]          req_wdata = '0;
  logic [PORTS-1:0][3:0]           req_byte_en = '0;
  logic [PORTS-1:0]                rsp_valid;
  logic [35:0]                     rsp_rdata;
  logic                            rsp_write;

  wire                  sram_clk, sram_ce_n, sram_we_n, sram_adv_ld;
  wire [ADDR_BITS-1:0]  sram_addr;
  wire [3:0]            sram_bw_n;
  wire [35:0]           sram_dq;

  sram_ctrl #(.PORTS(PORTS), .ADDR_BITS(ADDR_BITS), .RUN(RUN), .SLOTS(SLOTS), .WHEEL(WHEEL)) dut (
    .mem_clk, .sram_rd_clk, .rst_n, .req_valid, .req_ready, .req_write, .req_addr,
    .req_wdata, .req_byte_en, .rsp_valid, .rsp_rdata, .rsp_write,
    .sram_clk, .sram_addr, .sram_ce_n, .sram_we_n, .sram_adv_ld, .sram_bw_n, .sram_dq
  );

  // Outputs reach the SRAM BOARD_NS late. The data pins get the same delay
  // from the pad model, set by ECP5_OUTPUT_DELAY at compile time.
  logic                 board_clk, board_ce_n, board_we_n, board_adv_ld;
  logic [ADDR_BITS-1:0] board_addr;
  logic [3:0]           board_bw_n;

  always @* {board_clk, board_ce_n, board_we_n, board_adv_ld, board_addr, board_bw_n} <= #(BOARD_NS)
            {sram_clk, sram_ce_n, sram_we_n, sram_adv_ld, sram_addr, sram_bw_n};

  sram_model #(.ADDR_BITS(ADDR_BITS)) memory (
    .clk(board_clk), .ce_n(board_ce_n), .we_n(board_we_n), .adv_ld(board_adv_ld),
    .bw_n(board_bw_n), .addr(board_addr), .dq(sram_dq)
  );

  // SCOREBOARD
  // The shadow is updated when a request leaves its port register for the
  // SRAM, which is the order of execution. A lane is known once written after a reset.
  logic [35:0] shadow [SPAN];
  logic [3:0]  known  [SPAN];
  logic        expect_write [PORTS][32];
  logic [35:0] expect_data  [PORTS][32];
  logic [3:0]  expect_known [PORTS][32];
  int          head [PORTS];
  int          tail [PORTS];
  int          issued [PORTS];
  logic [ADDR_BITS+40:0] word;
  int          port;
  int          errors = 0;
  int          responses = 0;
  int          checked_reads = 0;
  int          wait_cycles [PORTS];
  int          worst_wait = 0;
  int          wait_limit [PORTS];
  bit          grouped = 0;    // directions of SRAM B
  bit          settled = 0;    // and no request of other directions left

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("%0t ERROR %s", $realtime, message);
  endtask

  // WHEEL BOUNDS
  // The most slots of other ports between two slots of port p. A turnaround
  // can precede at most every second grant after p's own. With the
  // directions of SRAM B the turnarounds are counted on the wheel.
  function automatic int slot_port(input int slot);
    return SLOTS > 0 ? int'(WHEEL[4*slot +: 4]) : slot;
  endfunction

  function automatic int gap_slots(input int p);
    int length = SLOTS > 0 ? SLOTS : PORTS;
    int worst = 0;
    for (int s = 0; s < length; s++) begin
      if (slot_port(s) == p) begin
        int gap = 0;
        while (slot_port((s + gap + 1) % length) != p) gap++;
        if (gap > worst) worst = gap;
      end
    end
    return worst;
  endfunction

  function automatic int grouped_limit(input int p);
    int length = SLOTS > 0 ? SLOTS : PORTS;
    int worst = 0;
    for (int s = 0; s < length; s++) begin
      if (slot_port(s) == p) begin
        int cycles = 0;
        int k = s;
        do begin
          if (slot_port(k) % 2 == 0 && slot_port((k + 1) % length) % 2 == 1) cycles++;
          k = (k + 1) % length;
          if (slot_port(k) != p) cycles++;
        end while (slot_port(k) != p);
        if (cycles > worst) worst = cycles;
      end
    end
    return worst;
  endfunction

  function automatic logic [35:0] lane_mask(input logic [3:0] lanes);
    logic [35:0] mask = '0;
    for (int lane = 0; lane < 4; lane++) if (lanes[lane]) mask[lane*9 +: 9] = '1;
    return mask;
  endfunction

  logic [35:0] mask;
  int          a;

  always @(posedge mem_clk) begin
    if (!rst_n) begin
      if (req_ready != 0) fail("request taken in reset");
      if (rsp_valid != 0 && $realtime > 100) fail("response in reset");
      for (int p = 0; p < PORTS; p++) wait_cycles[p] = 0;
    end else begin
      if (dut.u_core.found) begin
        port = int'(dut.u_core.choice);
        word = dut.u_core.chosen_word;
        a = int'(word[ADDR_BITS+39:40]) % SPAN;
        expect_write[port][issued[port] % 32] = word[ADDR_BITS+40];
        expect_data[port][issued[port] % 32]  = shadow[a];
        expect_known[port][issued[port] % 32] = known[a];
        issued[port]++;
        if (word[ADDR_BITS+40]) begin
          shadow[a] = (shadow[a] & ~lane_mask(word[3:0])) | (word[39:4] & lane_mask(word[3:0]));
          known[a] = known[a] | word[3:0];
        end
      end

      for (int p = 0; p < PORTS; p++) begin
        if (rsp_valid[p]) begin
          responses++;
          if (head[p] == tail[p]) begin
            fail($sformatf("port %0d: response without request", p));
          end else begin
            if (rsp_write !== expect_write[p][head[p] % 32])
              fail($sformatf("port %0d: rsp_write %b, request write bit %b", p, rsp_write,
                             expect_write[p][head[p] % 32]));
            if (!expect_write[p][head[p] % 32]) begin
              mask = lane_mask(expect_known[p][head[p] % 32]);
              checked_reads++;
              if ((rsp_rdata & mask) !== (expect_data[p][head[p] % 32] & mask))
                fail($sformatf("port %0d: read %h, expected %h under %h", p, rsp_rdata,
                               expect_data[p][head[p] % 32], mask));
            end
            head[p]++;
          end
        end
        if (req_valid[p] && req_ready[p]) begin
          tail[p]++;
          wait_cycles[p] = 0;
        end else if (req_valid[p]) begin
          wait_cycles[p]++;
          if (wait_cycles[p] > worst_wait) worst_wait = wait_cycles[p];
          if (wait_cycles[p] > (settled ? grouped_limit(p) : wait_limit[p]))
            fail($sformatf("port %0d waited %0d cycles", p, wait_cycles[p]));
        end
      end
    end
  end

  // RUNS
  // Grants in a row to one port in one direction while another port waits
  // must stop at RUN. The longest run seen is reported and must reach RUN.
  // A wheel decides by slot and not by run, so there only the wait limits
  // apply.
  int          run_length = 0;
  int          run_port = -1;
  logic        run_write;
  int          longest_run = 0;
  int          turnarounds = 0;
  int          grants = 0;
  int          port_grants [PORTS];
  logic [PORTS-1:0] others_waiting;

  always @(posedge mem_clk) begin
    if (!rst_n) begin
      run_length = 0;
      run_port = -1;
    end else begin
      if (dut.u_core.parked) turnarounds++;
      if (dut.u_core.grant_next) begin
        grants++;
        port = $clog2(int'(dut.u_core.grant));
        port_grants[port]++;
        others_waiting = dut.u_core.eligible & ~dut.u_core.grant;
        if (port == run_port && ((dut.u_core.grant & dut.u_core.head_write) != 0) == run_write) run_length++;
        else run_length = 1;
        run_port = port;
        run_write = (dut.u_core.grant & dut.u_core.head_write) != 0;
        if (others_waiting != 0 && run_length > longest_run) longest_run = run_length;
        if (SLOTS == 0 && others_waiting != 0 && run_length > RUN)
          fail($sformatf("port %0d granted %0d times in a row while others waited", port, run_length));
      end
    end
  end

  // CLIENTS
  // Each port issues with its own load and keeps at most 16 requests open.
  int load [PORTS];
  bit traffic = 1;
  bit split = 0;   // port 0 writes only and the others read only

  always @(posedge mem_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!req_valid[p] || req_ready[p]) begin
        if (traffic && tail[p] - head[p] < 15 && $urandom % 100 < load[p]) begin
          req_valid[p]   <= 1;
          req_write[p]   <= grouped ? p % 2 == 1 : split ? p == 0 : 1'($urandom % 2);
          req_addr[p]    <= ADDR_BITS'($urandom % SPAN);
          req_wdata[p]   <= {$urandom, 4'($urandom)};
          req_byte_en[p] <= 4'($urandom % 15 + 1);
        end else begin
          req_valid[p] <= 0;
        end
      end
    end
  end

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      port_grants[p] = 0;
      head[p] = 0;
      tail[p] = 0;
      issued[p] = 0;
      wait_cycles[p] = 0;
      wait_limit[p] = gap_slots(p) * RUN + (gap_slots(p) + 2) / 2;
      load[p] = 40;
    end
    for (int a = 0; a < SPAN; a++) known[a] = '0;
    #100;
    @(posedge mem_clk) #0.1 rst_n = 1;
    for (int round = 0; round < 8; round++) begin
      for (int p = 0; p < PORTS; p++) load[p] = $urandom % 101;
      repeat (CYCLES / 8) @(posedge mem_clk);
      if (round == 7) break;
      // Reset in mid-traffic: open requests are lost and written data is not trusted.
      #1.3 rst_n = 0;
      for (int p = 0; p < PORTS; p++) head[p] = tail[p];
      for (int p = 0; p < PORTS; p++) issued[p] = tail[p];
      for (int a = 0; a < SPAN; a++) known[a] = '0;
      repeat (5) @(posedge mem_clk);
      #0.1 rst_n = 1;
    end
    // Every port always requesting, writes on port 0 against reads elsewhere
    split = 1;
    for (int p = 0; p < PORTS; p++) load[p] = 100;
    turnarounds = 0;
    grants = 0;
    repeat (2000) @(posedge mem_clk);
    $display("sram_ctrl_tb: saturated, writes on port 0: %0d grants and %0d turnarounds in 2000 cycles, longest run %0d",
             grants, turnarounds, longest_run);
    if (SLOTS == 0 && longest_run != RUN) fail($sformatf("longest run %0d, expected %0d", longest_run, RUN));
    if (turnarounds * RUN > grants + RUN)
      fail($sformatf("%0d turnarounds for %0d grants in runs of %0d", turnarounds, grants, RUN));
    split = 0;

    // SRAM B shares: every port always requesting, ports 1 and 3 writing
    if (SHARE != '0) begin
      grouped = 1;
      repeat (100) @(posedge mem_clk);
      settled = 1;
      for (int p = 0; p < PORTS; p++) port_grants[p] = 0;
      repeat (400 * SHARE_CYCLES) @(posedge mem_clk);
      grouped = 0;
      settled = 0;
      for (int p = 0; p < PORTS; p++) begin
        $display("sram_ctrl_tb: full load, port %0d: %0d grants in %0d cycles, at least %0d",
                 p, port_grants[p], 400 * SHARE_CYCLES, 399 * int'(SHARE[4*p +: 4]));
        if (port_grants[p] < 399 * int'(SHARE[4*p +: 4]))
          fail($sformatf("port %0d: %0d grants under full load, below its share of %0d in %0d cycles",
                         p, port_grants[p], int'(SHARE[4*p +: 4]), SHARE_CYCLES));
      end
    end
    traffic = 0;
    repeat (100) @(posedge mem_clk);
    for (int p = 0; p < PORTS; p++)
      if (head[p] != tail[p]) fail($sformatf("port %0d: %0d responses missing", p, tail[p] - head[p]));
    if (checked_reads < 1000) fail("too few reads checked");
    errors += memory.errors;
    $display("sram_ctrl_tb: %0d responses, %0d reads checked, SRAM %0d reads %0d writes, worst wait %0d, %0d protocol errors, %0d errors",
             responses, checked_reads, memory.reads, memory.writes, worst_wait, memory.errors, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
