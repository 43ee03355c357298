`timescale 1ns / 1ps

module mem_bridge_tb #(
  parameter int CLIENTS   = 3,
  parameter int ADDR_BITS = 12,
  parameter real BOARD_NS = 5.9,
  parameter int CYCLES    = 30000,
  parameter bit WRITE_ACKS = 1'b0,
  parameter int ORDER     = 32,
  parameter bit READ_ONLY = 1'b0,
  parameter bit STRAY_WRITE = 1'b0   // one write into the read-only bridge
);

  localparam int LIMIT = WRITE_ACKS ? ORDER : 16;   // requests in flight

  localparam int SPAN = 64;

  logic dec_clk = 0, mem_clk = 0, sram_rd_clk = 0;
  logic dec_rst_n = 1, mem_rst_n = 1;
  logic flush;
  real  dec_half = 5.333;
  bit   drift = 1;

  always #(dec_half) dec_clk = ~dec_clk;
  always #(6.667 / 2) mem_clk = ~mem_clk;
  always @(mem_clk) sram_rd_clk <= #(2.167) mem_clk;

  initial begin
    #1 dec_rst_n = 0;
    mem_rst_n = 0;
    forever begin
      #(1009);
      dec_half = drift ? 5.0 + 0.7 * ($urandom % 1000) / 1000.0 : 5.333;
    end
  end

  // The flush follows the mem_clk reset into dec_clk, as clock_reset reports it.
  logic [1:0] flush_sync = 2'b11;
  always @(posedge dec_clk) flush_sync <= {flush_sync[0], !mem_rst_n};
  assign flush = flush_sync[1];

  logic [CLIENTS-1:0]                req_valid = '0;
  logic [CLIENTS-1:0]                req_ready;
  logic [CLIENTS-1:0]                req_write = '0;
  logic [CLIENTS-1:0][ADDR_BITS-1:0] req_addr = '0;
  logic [CLIENTS-1:0][35:0]          req_wdata = '0;
  logic [CLIENTS-1:0][3:0]           req_byte_en = '0;
  logic [CLIENTS-1:0]                rsp_valid;
  logic [CLIENTS-1:0][35:0]          rsp_rdata;

  logic                 mem_req_valid, mem_req_ready, mem_req_write, mem_rsp_valid, mem_rsp_write;
  logic [ADDR_BITS-1:0] mem_req_addr;
  logic [35:0]          mem_req_wdata, mem_rsp_rdata;
  logic [3:0]           mem_req_byte_en;

  mem_bridge #(.CLIENTS(CLIENTS), .ADDR_BITS(ADDR_BITS), .WRITE_ACKS(WRITE_ACKS), .ORDER(ORDER),
               .READ_ONLY(READ_ONLY)) dut (
    .dec_clk, .dec_rst_n, .flush, .req_valid, .req_ready, .req_write, .req_addr, .req_wdata,
    .req_byte_en, .rsp_valid, .rsp_rdata,
    .mem_clk, .mem_rst_n, .mem_req_valid, .mem_req_ready, .mem_req_write, .mem_req_addr,
    .mem_req_wdata, .mem_req_byte_en, .mem_rsp_valid, .mem_rsp_write, .mem_rsp_rdata
  );

  wire                 sram_clk, sram_ce_n, sram_we_n, sram_adv_ld;
  wire [ADDR_BITS-1:0] sram_addr;
  wire [3:0]           sram_bw_n;
  wire [35:0]          sram_dq;

  sram_ctrl #(.PORTS(1), .ADDR_BITS(ADDR_BITS)) controller (
    .mem_clk, .sram_rd_clk, .rst_n(mem_rst_n), .req_valid(mem_req_valid),
    .req_ready(mem_req_ready), .req_write(mem_req_write), .req_addr(mem_req_addr),
    .req_wdata(mem_req_wdata), .req_byte_en(mem_req_byte_en), .rsp_valid(mem_rsp_valid),
    .rsp_rdata(mem_rsp_rdata), .rsp_write(mem_rsp_write), .sram_clk, .sram_addr, .sram_ce_n, .sram_we_n, .sram_adv_ld,
    .sram_bw_n, .sram_dq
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
  // One controller port executes requests in the order the bridge sends
  // them, so the shadow is updated when a request leaves its port register.
  logic [35:0] shadow [SPAN];
  logic [3:0]  known  [SPAN];
  logic        expect_write [CLIENTS][32];
  logic [35:0] expect_data  [CLIENTS][32];
  logic [3:0]  expect_known [CLIENTS][32];
  int          head [CLIENTS];
  int          tail [CLIENTS];
  int          issued [CLIENTS];
  logic [ADDR_BITS+40:0] word;
  int          client;
  int          errors = 0;
  int          responses = 0;
  int          checked_reads = 0;
  int          passed [CLIENTS];   // grants to others while a client waits
  int          most_passed = 0;
  int          voided = 0;        // answers given during a mem_clk reset
  int          flushes = 0;
  int          answer_cycles = 0;   // from the start of a mem_clk reset to the last answer
  int          longest_answer = 0;
  int          flush_cycles = 0;
  logic [35:0] mask;
  int          a;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("%0t ERROR %s", $realtime, message);
  endtask

  function automatic logic [35:0] lane_mask(input logic [3:0] lanes);
    logic [35:0] result;
    result = '0;
    for (int lane = 0; lane < 4; lane++) if (lanes[lane]) result[lane*9 +: 9] = '1;
    return result;
  endfunction

  always @(posedge mem_clk) begin
    if (mem_rsp_valid && !(WRITE_ACKS && mem_rsp_write) && !dut.unused_response_ready) fail("response FIFO full");
  end

  // READ-ONLY BRIDGE
  // Every request gets its own address, so the controller port shows which
  // request it carries. The word is placed in the SRAM model when the
  // address is chosen, because no write may pass the bridge.
  localparam int MARKED = READ_ONLY ? 1 << ADDR_BITS : 1;

  logic [3:0] sent_enables [MARKED];
  bit         pending      [MARKED];
  int         requests_made = 0;
  int         writes_sent = 0;
  int         presented = 0;
  int         taken = 0;
  int         taken_enables [3];   // 4'hF, 4'h0, other

  function automatic logic [35:0] contents(input logic [ADDR_BITS-1:0] address);
    return (36'(address) * 36'd2654435761) ^ 36'hA_5A5A_5A5A;
  endfunction

  function automatic logic [ADDR_BITS-1:0] scattered(input int count);
    return ADDR_BITS'(count * 32'h9E37_79B1);
  endfunction

  task automatic preload(input logic [ADDR_BITS-1:0] address);
    memory.cells[address] = contents(address);
    memory.written[address] = 1'b1;
  endtask

  always @(posedge mem_clk) begin
    if (READ_ONLY && mem_rst_n && mem_req_valid) begin
      presented++;
      if (mem_req_write !== 1'b0) fail($sformatf("write flag %b at the controller port", mem_req_write));
      if (mem_req_wdata !== '0) fail($sformatf("write data %h at the controller port", mem_req_wdata));
      if ($isunknown(mem_req_addr) || !pending[mem_req_addr]) begin
        fail($sformatf("address %h at the controller port was not sent by a client", mem_req_addr));
      end else if (mem_req_byte_en !== sent_enables[mem_req_addr]) begin
        fail($sformatf("byte enables %h at the controller port, sent as %h", mem_req_byte_en,
                       sent_enables[mem_req_addr]));
      end
      if (mem_req_ready) begin
        taken++;
        taken_enables[mem_req_byte_en == 4'hF ? 0 : mem_req_byte_en == 4'h0 ? 1 : 2]++;
        if (!$isunknown(mem_req_addr)) pending[mem_req_addr] = 1'b0;
      end
    end
  end

  // WRITES AT THE SRAM
  // The controller answers in the order the bridge sent, so a queue of the
  // sent requests marks each one done at its controller response. A write
  // must not be answered to its client before that, except while the bridge
  // answers a mem_clk reset itself. The queue is emptied in the reset, which
  // discards every request not yet answered.
  int          sent_client [$];
  int          sent_index [$];
  bit          at_memory [CLIENTS][32];
  int          early_writes = 0;

  always @(posedge mem_clk) begin
    if (!mem_rst_n) begin
      sent_client.delete();
      sent_index.delete();
    end else if (mem_rsp_valid) begin
      if (sent_client.size() == 0) begin
        fail("controller response with nothing sent");
      end else begin
        at_memory[sent_client[0]][sent_index[0]] = 1'b1;
        void'(sent_client.pop_front());
        void'(sent_index.pop_front());
      end
    end
  end

  // A request accepted before a mem_clk reset is still answered, with zero
  // data once the reset has been seen, and nothing is taken until all of
  // them are.
  // The bridge acts on flush one dec_clk cycle after it rises, like one more
  // synchronizer stage, so the checks follow flush_seen.
  logic voiding;
  logic voiding_last = 0;
  logic [CLIENTS-1:0] eligible_last = '0;
  always @(posedge dec_clk) eligible_last <= dut.eligible;
  logic flush_seen = 1'b1;
  always @(posedge dec_clk) flush_seen <= flush;
  assign voiding = flush_seen || dut.draining;

  always @(posedge dec_clk) begin
    if (dec_rst_n && dut.send && !voiding && !dut.request_ready) fail("request lost at a full FIFO");
  end

  // Cases the write answers must meet: a write answer counted while a read
  // ahead of it is still unanswered, and a mem_clk reset with writes in flight.
  int  acks_behind_reads = 0;
  int  resets_with_writes = 0;
  int  writes_at_reset;
  logic [$clog2(LIMIT):0] entry;

  if (WRITE_ACKS) begin : g_ack_cases
    always @(posedge dec_clk) begin
      if (dec_rst_n && !voiding && dut.order_any && !dut.answer_write && dut.ack_waiting)
        acks_behind_reads++;
      if (dec_rst_n && flush_seen && !voiding_last) begin
        writes_at_reset = 0;
        for (entry = dut.order_head; entry != dut.order_tail; entry++)
          if (dut.order[entry % LIMIT][$clog2(CLIENTS)]) writes_at_reset++;
        if (writes_at_reset != 0) resets_with_writes++;
      end
    end
  end

  always @(posedge dec_clk) begin
    if (!dec_rst_n) begin
      for (int c = 0; c < CLIENTS; c++) head[c] = tail[c];
      for (int c = 0; c < CLIENTS; c++) issued[c] = tail[c];
      for (int c = 0; c < CLIENTS; c++) passed[c] = 0;
      for (int s = 0; s < SPAN; s++) known[s] = '0;
      if (req_ready != 0) fail("request taken in reset");
      if (rsp_valid != 0) fail("response in reset");
    end else begin
      if (voiding) begin
        for (int s = 0; s < SPAN; s++) known[s] = '0;
        if (req_ready != 0) fail("request taken while the mem_clk reset is answered");
      end
      if (voiding) answer_cycles++;
      if (voiding_last && !voiding) begin
        flushes++;
        if (answer_cycles > longest_answer) longest_answer = answer_cycles;
        if (answer_cycles > CLIENTS + LIMIT + 2 && answer_cycles > flush_cycles + 1)
          fail($sformatf("answers took %0d cycles after the mem_clk reset", answer_cycles));
        for (int c = 0; c < CLIENTS; c++)
          if (head[c] != tail[c])
            fail($sformatf("client %0d: %0d requests unanswered after the mem_clk reset", c, tail[c] - head[c]));
      end

      // Round robin lets at most CLIENTS - 1 others go ahead of a waiting
      // request. A grant passes it only if it was eligible when the grant was
      // decided, which a read waiting for a read credit is not.
      for (int c = 0; c < CLIENTS; c++) begin
        if (dut.held[c] && !dut.granted[c]) begin
          if (dut.granted != 0 && eligible_last[c]) passed[c]++;
          if (passed[c] > most_passed) most_passed = passed[c];
          if (passed[c] == CLIENTS) fail($sformatf("client %0d: passed over %0d times", c, CLIENTS));
        end else begin
          passed[c] = 0;
        end
      end

      // Requests answered from their port during a mem_clk reset never reach the mux.
      for (int c = 0; c < CLIENTS; c++) if (dut.void_pop[c]) issued[c]++;

      if (dut.send) begin
        client = int'(dut.send_client);
        at_memory[client][issued[client] % 32] = 1'b0;
        if (!voiding) begin
          sent_client.push_back(client);
          sent_index.push_back(issued[client] % 32);
        end
        if (!READ_ONLY) begin
          word = dut.send_word;
          a = int'(word[ADDR_BITS+39:40]) % SPAN;
          expect_write[client][issued[client] % 32] = word[ADDR_BITS+40];
          expect_data[client][issued[client] % 32]  = shadow[a];
          expect_known[client][issued[client] % 32] = known[a];
          if (word[ADDR_BITS+40] && !voiding) begin
            shadow[a] = (shadow[a] & ~lane_mask(word[3:0])) | (word[39:4] & lane_mask(word[3:0]));
            known[a] = known[a] | word[3:0];
          end
        end
        issued[client]++;
      end

      for (int c = 0; c < CLIENTS; c++) begin
        if (rsp_valid[c]) begin
          responses++;
          if (voiding) voided++;
          if (head[c] == tail[c]) begin
            fail($sformatf("client %0d: response without request", c));
          end else begin
            if (voiding) begin
              if (rsp_rdata[c] !== '0) fail($sformatf("client %0d: answer %h during the mem_clk reset", c, rsp_rdata[c]));
            end else if (expect_write[c][head[c] % 32]) begin
              if (!at_memory[c][head[c] % 32]) begin
                early_writes++;
                fail($sformatf("client %0d: write answered before the controller took it", c));
              end
            end else begin
              mask = lane_mask(expect_known[c][head[c] % 32]);
              checked_reads++;
              if ((rsp_rdata[c] & mask) !== (expect_data[c][head[c] % 32] & mask))
                fail($sformatf("client %0d: read %h, expected %h under %h", c, rsp_rdata[c],
                               expect_data[c][head[c] % 32], mask));
            end
            head[c]++;
          end
        end
        if (req_valid[c] && req_ready[c]) begin
          if (READ_ONLY) begin
            expect_write[c][tail[c] % 32] = 1'b0;
            expect_data[c][tail[c] % 32]  = contents(req_addr[c]);
            expect_known[c][tail[c] % 32] = 4'hF;
            pending[req_addr[c]] = 1'b1;
            sent_enables[req_addr[c]] = req_byte_en[c];
            if (req_write[c]) writes_sent++;
          end
          tail[c]++;
        end
      end
    end
    voiding_last <= voiding && dec_rst_n;
    if (!voiding) answer_cycles = 0;
    flush_cycles = flush_seen ? flush_cycles + 1 : (voiding ? flush_cycles : 0);
  end

  // CLIENTS
  int load = 50;
  bit traffic = 1;
  int limit = 15;                 // outstanding requests per client
  logic [CLIENTS-1:0] active = '1;
  bit reads_only = 0;
  bit stray = 0;

  // Read-only clients send the byte enables of the parser (4'hF) and of the
  // decoders (4'h0), or random ones, and random write data that must be ignored.
  always @(posedge dec_clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (!req_valid[c] || req_ready[c]) begin
        if (traffic && active[c] && tail[c] - head[c] < limit && $urandom % 100 < load) begin
          req_valid[c] <= 1;
          if (READ_ONLY) begin
            req_write[c]   <= stray && c == 1;
            req_addr[c]    <= scattered(requests_made);
            req_wdata[c]   <= {$urandom | 32'h1, 4'($urandom)};
            req_byte_en[c] <= c % 3 == 0 ? 4'hF : c % 3 == 1 ? 4'h0 : 4'($urandom);
            preload(scattered(requests_made));
            requests_made++;
            if (c == 1) stray = 0;
          end else begin
            req_write[c]   <= reads_only ? 1'b0 : 1'($urandom % 2);
            req_addr[c]    <= ADDR_BITS'($urandom % SPAN);
            req_wdata[c]   <= {$urandom, 4'($urandom)};
            req_byte_en[c] <= 4'($urandom % 15 + 1);
          end
        end else begin
          req_valid[c] <= 0;
        end
      end
    end
  end

  // THROUGHPUT
  // Requests taken per cycle with every active client always requesting,
  // and the read latency from the cycle a request is taken to its response.
  int  cycle = 0;
  bit  measuring = 0;
  int  accepted = 0;
  int  shares [CLIENTS];
  int  run = 0;
  int  longest_run = 0;
  int  started = 0;
  int  latency_min = 1 << 30;
  int  latency_max = 0;
  int  accepted_one, accepted_four, accepted_all;
  int  share_low, share_high;
  localparam int WINDOW = 2000;

  always @(posedge dec_clk) begin
    cycle++;
    if (measuring) begin
      for (int c = 0; c < CLIENTS; c++) begin
        if (req_valid[c] && req_ready[c]) begin
          accepted++;
          shares[c]++;
        end
      end
    end
    if (req_valid[0] && req_ready[0]) begin
      run++;
      started = cycle;
    end else begin
      run = 0;
    end
    if (run > longest_run) longest_run = run;
    if (reads_only && rsp_valid[0]) begin
      if (cycle - started < latency_min) latency_min = cycle - started;
      if (cycle - started > latency_max) latency_max = cycle - started;
    end
  end

  task automatic measure(input int clients, output int count);
    active = '0;
    for (int c = 0; c < clients; c++) active[c] = 1'b1;
    for (int c = 0; c < CLIENTS; c++) shares[c] = 0;
    load = 100;
    limit = 16;
    accepted = 0;
    longest_run = 0;
    traffic = 1;
    repeat (300) @(posedge dec_clk);
    measuring = 1;
    repeat (WINDOW) @(posedge dec_clk);
    measuring = 0;
    traffic = 0;
    repeat (200) @(posedge dec_clk);
    count = accepted;
    share_low = 1 << 30;
    share_high = 0;
    for (int c = 0; c < clients; c++) begin
      if (shares[c] < share_low) share_low = shares[c];
      if (shares[c] > share_high) share_high = shares[c];
    end
  endtask

  initial begin
    for (int c = 0; c < CLIENTS; c++) begin
      head[c] = 0;
      tail[c] = 0;
      issued[c] = 0;
      passed[c] = 0;
    end
    for (int s = 0; s < SPAN; s++) known[s] = '0;
    #100;
    @(posedge mem_clk) #0.1 mem_rst_n = 1;
    @(posedge dec_clk) #0.1 dec_rst_n = 1;
    for (int round = 0; round < 6; round++) begin
      load = $urandom % 101;
      if (round == 1) stray = STRAY_WRITE;
      repeat (CYCLES / 6) @(posedge dec_clk);
      // mem_clk reset alone in mid-traffic, then both domains together
      @(posedge mem_clk) #0.1 mem_rst_n = 0;
      repeat (40) @(posedge mem_clk);
      #0.1 mem_rst_n = 1;
      if (round == 3) begin
        #3.1 dec_rst_n = 0;
        mem_rst_n = 0;
        repeat (10) @(posedge dec_clk);
        @(posedge mem_clk) #0.1 mem_rst_n = 1;
        @(posedge dec_clk) #0.1 dec_rst_n = 1;
      end
    end
    traffic = 0;
    repeat (200) @(posedge dec_clk);
    for (int c = 0; c < CLIENTS; c++)
      if (head[c] != tail[c]) fail($sformatf("client %0d: %0d responses missing", c, tail[c] - head[c]));
    if (checked_reads < 1000) fail("too few reads checked");
    errors += memory.errors;
    if (flushes < 6) fail($sformatf("only %0d mem_clk resets answered", flushes));
    if (voided == 0) fail("no request answered during a mem_clk reset");
    if (most_passed != CLIENTS - 1) fail($sformatf("longest wait passed %0d others, expected %0d", most_passed, CLIENTS - 1));
    if (WRITE_ACKS && acks_behind_reads == 0) fail("no write answer was counted behind an unanswered read");
    if (WRITE_ACKS && resets_with_writes < 3) fail($sformatf("only %0d mem_clk resets with writes in flight", resets_with_writes));

    // A client alone fills its 16 outstanding requests in consecutive cycles,
    // and round robin gives clients that always request equal shares.
    drift = 0;
    repeat (300) @(posedge dec_clk);
    measure(1, accepted_one);
    if (longest_run < 16) fail($sformatf("one client: at most %0d requests taken back to back", longest_run));
    measure(CLIENTS < 4 ? CLIENTS : 4, accepted_four);
    if (share_high - share_low > 1) fail($sformatf("four clients: shares from %0d to %0d", share_low, share_high));
    measure(CLIENTS, accepted_all);
    if (share_high - share_low > 1) fail($sformatf("all clients: shares from %0d to %0d", share_low, share_high));
    active = '0;
    active[0] = 1'b1;
    limit = 1;
    reads_only = 1;
    traffic = 1;
    repeat (1000) @(posedge dec_clk);
    traffic = 0;
    repeat (100) @(posedge dec_clk);
    if (latency_max == 0) fail("no read latency measured");
    if (READ_ONLY && memory.writes != 0) fail($sformatf("%0d SRAM writes behind a read-only bridge", memory.writes));
    if (READ_ONLY && writes_sent != STRAY_WRITE) fail($sformatf("%0d write requests taken, expected %0d", writes_sent, STRAY_WRITE));
    if (READ_ONLY && (taken_enables[0] == 0 || taken_enables[1] == 0 || taken_enables[2] == 0))
      fail("byte enables 4'hF, 4'h0 and others not all seen at the controller port");
    $display("mem_bridge_tb: requests per cycle over %0d cycles: %.3f one client, %.3f four, %.3f all %0d, read latency %0d to %0d cycles",
             WINDOW, accepted_one / real'(WINDOW), accepted_four / real'(WINDOW), accepted_all / real'(WINDOW),
             CLIENTS, latency_min, latency_max);
    $display("mem_bridge_tb: %0d clients, %0d responses, %0d answered in mem_clk resets (at most %0d cycles), %0d reads checked, longest wait %0d grants, SRAM %0d reads %0d writes, %0d protocol errors, %0d errors",
             CLIENTS, responses, voided, longest_answer, checked_reads, most_passed, memory.reads, memory.writes, memory.errors, errors);
    if (READ_ONLY)
      $display("mem_bridge_tb: read-only, %0d requests taken at the controller port in %0d cycles presented, byte enables F %0d, 0 %0d, others %0d, %0d write requests sent",
               taken, presented, taken_enables[0], taken_enables[1], taken_enables[2], writes_sent);
    if (WRITE_ACKS)
      $display("mem_bridge_tb: write answers, %0d cycles with one counted behind an unanswered read, %0d of %0d mem_clk resets with writes in flight, %0d writes answered early",
               acks_behind_reads, resets_with_writes, flushes, early_writes);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
