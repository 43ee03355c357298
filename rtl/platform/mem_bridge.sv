// Memory port bridge from dec_clk clients to one mem_clk controller port.
module mem_bridge #(
  parameter int CLIENTS   = 2,
  parameter int ADDR_BITS = 19,
  parameter int CREDITS   = 16,  // reads in flight through the bridge
  parameter bit WRITE_ACKS = 1'b0, // writes answered by a count, outside the credits
  parameter int ORDER     = 32,  // requests in flight with WRITE_ACKS
  parameter int GROUP     = 4,   // clients per request mux and response group
  parameter int LEAD      = 1,   // clients of the first response group
  parameter bit READ_ONLY = 1'b0 // no client writes, so write flag and data are not carried
) (
  input  logic                             dec_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                             dec_rst_n,   // also sampled by the FIFO settle logic
  /* verilator lint_on SYNCASYNCNET */
  input  logic                             flush,       // dec_clk, mem_clk domain in reset

  input  logic [CLIENTS-1:0]               req_valid,
  output logic [CLIENTS-1:0]               req_ready,
  input  logic [CLIENTS-1:0]               req_write,
  input  logic [CLIENTS-1:0][ADDR_BITS-1:0] req_addr,
  input  logic [CLIENTS-1:0][35:0]         req_wdata,
  input  logic [CLIENTS-1:0][3:0]          req_byte_en,
  output logic [CLIENTS-1:0]               rsp_valid,
  output logic [CLIENTS-1:0][35:0]         rsp_rdata,   // valid with the client's rsp_valid

  input  logic                             mem_clk,
  input  logic                             mem_rst_n,
  output logic                             mem_req_valid,
  input  logic                             mem_req_ready,
  output logic                             mem_req_write,
  output logic [ADDR_BITS-1:0]             mem_req_addr,
  output logic [35:0]                      mem_req_wdata,
  output logic [3:0]                       mem_req_byte_en,
  input  logic                             mem_rsp_valid,
  input  logic                             mem_rsp_write,
  input  logic [35:0]                      mem_rsp_rdata
);

  localparam int CW      = CLIENTS > 1 ? $clog2(CLIENTS) : 1;
  localparam int LIMIT   = WRITE_ACKS ? ORDER : CREDITS;  // requests in flight
  localparam int QW      = $clog2(LIMIT);
  localparam int REQUEST = READ_ONLY ? ADDR_BITS + 4 : 1 + ADDR_BITS + 36 + 4;
  localparam int GROUPS  = (CLIENTS + GROUP - 1) / GROUP;
  localparam int ANSWER_GROUPS = 1 + (CLIENTS - LEAD + GROUP - 1) / GROUP;
  // The response FIFO is twice the credit count, because its write side
  // sees the read pointer a few cycles late and must never look full. Every
  // request in the request FIFO is also in flight, so LIMIT entries would
  // do there.
  localparam int DEPTH   = 2 * CREDITS;
  localparam int REQUEST_DEPTH = WRITE_ACKS ? ORDER : DEPTH;
  localparam int AW      = $clog2(ORDER) + 1;   // write answer counts

  // PORT BUFFERS
  // Two entries per client. The arbiter decides one cycle ahead from
  // registers, so ready is raised when the entry granted for the next cycle
  // makes room, and a single client can hand over a request every cycle.
  logic [REQUEST-1:0]      slot_word [CLIENTS][2];
  logic [CLIENTS-1:0]      write_slot;
  logic [CLIENTS-1:0]      read_slot;
  logic [1:0]              count [CLIENTS];
  logic [CLIENTS-1:0]      held;       // a request waits in the port
  logic [CLIENTS-1:0]      ready_q;
  logic [CLIENTS-1:0]      accept;
  logic [CLIENTS-1:0]      pop;
  logic [CLIENTS-1:0]      void_pop;   // answered at once during a mem_clk reset

  // The bridge acts on flush one cycle after it rises (flush_q), which lets
  // req_ready and rsp_rdata leave flip-flops with no gate behind them, since
  // both fan out across the decoder array.
  logic flush_q;

  always_ff @(posedge dec_clk or negedge dec_rst_n) begin
    if (!dec_rst_n) flush_q <= 1'b0;
    else            flush_q <= flush;
  end

  assign req_ready = ready_q;
  assign accept    = req_valid & req_ready;

  always_ff @(posedge dec_clk) begin
    for (int c = 0; c < CLIENTS; c++)
      if (accept[c]) slot_word[c][write_slot[c]] <= request_word(c);
  end

  function automatic logic [REQUEST-1:0] request_word(int client);
    if (READ_ONLY) return REQUEST'({req_addr[client], req_byte_en[client]});
    return REQUEST'({req_write[client], req_addr[client], req_wdata[client], req_byte_en[client]});
  endfunction

`ifndef SYNTHESIS
  always_ff @(posedge dec_clk) begin
    for (int c = 0; c < CLIENTS; c++)
      if (READ_ONLY && accept[c] && req_write[c])
        $error("mem_bridge: write request from client %0d into a read-only bridge", c);
  end
`endif

  // ARBITRATION
  // Round robin over the clients that still hold a request after this
  // cycle's pop, from registers only. The grant is registered together with
  // the slot it reads, and the granted entry is popped in the next cycle
  // without a further condition, because credits and FIFO space are checked
  // here.
  logic [CLIENTS-1:0]      granted;
  logic [1:0]              select [CLIENTS];
  logic [CLIENTS-1:0]      eligible;
  logic [CLIENTS-1:0]      after_last;   // clients above the last grant
  logic [CLIENTS-1:0]      masked;
  logic [CLIENTS-1:0]      below_masked;  // a masked client below this one
  logic [CLIENTS-1:0]      below_plain;
  logic                    any_masked;
  logic                    any_eligible;
  logic [CLIENTS-1:0]      grant;
  logic [CLIENTS-1:0]      after_grant;
  logic [$clog2(LIMIT+1)-1:0] in_flight;  // popped and not yet answered
  logic                    request_ready;
  logic                    response_valid;
  logic                    allow;
  logic                    read_room;    // a grant in this cycle may be a read
  logic                    voiding;      // mem_clk reset seen, accepted requests still unanswered
  logic                    draining;
  logic                    deliver;      // the answer at the head of the order queue leaves
  logic                    answer_write; // and it is a write count

  always_comb begin
    logic [CLIENTS-1:0] lower;

    for (int c = 0; c < CLIENTS; c++) eligible[c] = count[c][1] || (count[c][0] && !granted[c]);
    masked       = eligible & after_last;
    any_masked   = masked != '0;
    any_eligible = eligible != '0;

    // The clients above the winner are those with a candidate below them,
    // so the next mask comes from the same terms as the grant and not
    // from the grant itself.
    for (int i = 0; i < CLIENTS; i++) begin
      lower           = CLIENTS'((64'd1 << i) - 64'd1);
      below_masked[i] = (masked & lower) != '0;
      below_plain[i]  = (eligible & lower) != '0;
    end
    grant       = any_masked ? masked & ~below_masked : eligible & ~below_plain;
    after_grant = any_masked ? below_masked : below_plain;
  end

  // From the first cycle of a mem_clk reset until every request accepted
  // before it has been answered, nothing is granted or sent to memory. A
  // client outside the mem_clk domain would otherwise wait for ever on a
  // response lost in the reset.
  assign voiding = flush_q || draining;

  // The credit test counts the entry popped in this cycle and the response
  // delivered in this cycle without an adder, so the arbiter does not wait
  // on one. A grant is counted in in_flight once its entry is popped. With
  // WRITE_ACKS an answer frees its place one cycle later, because which
  // kind of answer leaves comes from the order queue. A read is counted when
  // it is sent, two cycles after its grant, and every grant waits while
  // CREDITS reads could then be in flight, which keeps the request's
  // direction out of the round robin.
  logic                    popping;
  logic                    freed;

  assign popping = granted != '0;
  assign freed   = !WRITE_ACKS && response_valid;
  assign allow   = !voiding && request_ready && read_room &&
                   (int'(in_flight) < LIMIT - 1 ||
                    (int'(in_flight) == LIMIT - 1 && (!popping || freed)) ||
                    (int'(in_flight) == LIMIT && !popping && freed));

  always_ff @(posedge dec_clk or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      granted    <= '0;
      after_last <= '0;
      for (int c = 0; c < CLIENTS; c++) select[c] <= '0;
    end else begin
      granted <= allow ? grant : '0;
      for (int c = 0; c < CLIENTS; c++) begin
        select[c][0] <= allow && grant[c] && (read_slot[c] ^ pop[c]) == 1'b0;
        select[c][1] <= allow && grant[c] && (read_slot[c] ^ pop[c]) == 1'b1;
      end
      if (allow && any_eligible) after_last <= after_grant;
    end
  end

  // PORT STATE
  logic [1:0]              count_next [CLIENTS];

  assign pop = granted | void_pop;

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      count_next[c] = count[c] + 2'(accept[c]) - 2'(pop[c]);
      held[c]       = count[c] != '0;
    end
  end

  always_ff @(posedge dec_clk or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      for (int c = 0; c < CLIENTS; c++) count[c] <= '0;
      write_slot <= '0;
      read_slot  <= '0;
      ready_q    <= '0;
    end else begin
      for (int c = 0; c < CLIENTS; c++) count[c] <= count_next[c];
      write_slot <= write_slot ^ accept;
      read_slot  <= read_slot ^ pop;
      for (int c = 0; c < CLIENTS; c++)
        ready_q[c] <= !voiding && !flush && (!count_next[c][1] || (allow && grant[c]));
    end
  end

  // REQUEST MUX
  // The granted entry of each group is registered, and the OR of the groups
  // is written to the FIFO. A group word is zero unless it carries a request.
  logic [GROUPS-1:0][REQUEST-1:0] group_next;
  logic [GROUPS-1:0][CW-1:0]      group_client_next;
  logic [GROUPS-1:0][REQUEST-1:0] group_word;
  logic [GROUPS-1:0][CW-1:0]      group_client;
  logic [GROUPS-1:0]              group_valid;
  logic [REQUEST-1:0]             send_word;
  logic [CW-1:0]                  send_client;
  logic                           send;
  logic                           send_write;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_next[g]        = '0;
      group_client_next[g] = '0;
      for (int c = g * GROUP; c < (g + 1) * GROUP && c < CLIENTS; c++) begin
        for (int k = 0; k < 2; k++) group_next[g] = group_next[g] | ({REQUEST{select[c][k]}} & slot_word[c][k]);
        group_client_next[g] = group_client_next[g] | ({CW{granted[c]}} & CW'(c));
      end
    end

    send_word   = '0;
    send_client = '0;
    for (int g = 0; g < GROUPS; g++) begin
      send_word   = send_word | group_word[g];
      send_client = send_client | group_client[g];
    end
  end

  assign send       = group_valid != '0;
  assign send_write = !READ_ONLY && send_word[REQUEST-1];

  always_ff @(posedge dec_clk) begin
    group_word   <= group_next;
    group_client <= group_client_next;
  end

  always_ff @(posedge dec_clk or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      group_valid <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_valid[g] <= 1'b0;
        for (int c = g * GROUP; c < (g + 1) * GROUP && c < CLIENTS; c++)
          if (granted[c]) group_valid[g] <= 1'b1;
      end
    end
  end

  // READ CREDITS
  if (WRITE_ACKS) begin : g_read_credits
    logic [$clog2(CREDITS+1)-1:0] reads;   // reads sent and not yet answered

    assign read_room = int'(reads) < CREDITS - 2;

    always_ff @(posedge dec_clk or negedge dec_rst_n) begin
      if (!dec_rst_n) reads <= '0;
      else            reads <= reads + $bits(reads)'(send && !send_write) -
                               $bits(reads)'(deliver && !answer_write);
    end
  end else begin : g_shared_credits
    assign read_room = 1'b1;
  end

  // ORDER OF RESPONSES
  // Responses come back in request order, so a queue of client numbers
  // routes each one. An entry is written as its request is sent, two cycles
  // after its grant. With WRITE_ACKS an entry also says whether its answer
  // is a write count or a word of the response FIFO.
  logic [CW:0]    order [LIMIT];
  logic [QW:0]    order_head;
  logic [QW:0]    order_tail;
  logic           order_any;
  logic [35:0]    response_data;
  logic           response_take;
  logic           ack_waiting;     // a write answer counted and not yet delivered
  logic [CLIENTS-1:0] rsp_valid_q;
  logic [CW-1:0]  answer_client;
  logic [ANSWER_GROUPS-1:0] answer_group;
  logic [ANSWER_GROUPS-1:0][35:0] group_rdata;

  // The device starts every LUT RAM at zero, so an empty order queue reads as
  // a read answer. Simulation starts it the same way, because the response
  // FIFO's ready is taken from the head entry.
`ifndef SYNTHESIS
  initial for (int i = 0; i < LIMIT; i++) order[i] = '0;
`endif

  assign order_any = order_head != order_tail;
  assign {answer_write, answer_client} = order[order_head[QW-1:0]];
  assign deliver = voiding ? order_any : order_any && (answer_write ? ack_waiting : response_valid);
  assign response_take = voiding || !answer_write;

  // Once every request in flight has been answered, each client answers its
  // own waiting requests in parallel, one per cycle.
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) void_pop[c] = voiding && in_flight == '0 && !popping && held[c];
  end

  always_ff @(posedge dec_clk or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      in_flight   <= '0;
      order_head  <= '0;
      order_tail  <= '0;
      draining    <= 1'b0;
      rsp_valid_q <= '0;
    end else begin
      if (send)    order_tail <= order_tail + 1'b1;
      if (deliver) order_head <= order_head + 1'b1;
      in_flight <= in_flight + $bits(in_flight)'(popping) - $bits(in_flight)'(deliver);
      if (flush_q) draining <= 1'b1;
      else if (held == '0 && in_flight == '0 && !popping && !send)
        draining <= 1'b0;
      rsp_valid_q <= void_pop;
      if (deliver) rsp_valid_q[answer_client] <= 1'b1;
    end
  end

  // RESPONSE DATA
  // Each group of clients gets its own copy of the response register, which
  // can then be placed near its group instead of one register driving the
  // whole decoder array. A copy loads only for its own group, so synthesis
  // cannot merge the copies.
  always_comb begin
    answer_group = '0;
    for (int c = 0; c < CLIENTS; c++)
      if (answer_client == CW'(c)) answer_group[answer_index(c)] = deliver;
  end

  always_ff @(posedge dec_clk) begin
    if (send) order[order_tail[QW-1:0]] <= {WRITE_ACKS && send_write, send_client};
    for (int g = 0; g < ANSWER_GROUPS; g++)
      if (voiding || flush)     group_rdata[g] <= '0;
      else if (answer_group[g]) group_rdata[g] <= response_data;
  end

  assign rsp_valid = rsp_valid_q;

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) rsp_rdata[c] = group_rdata[answer_index(c)];
  end

  function automatic int answer_index(int client);
    return client < LEAD ? 0 : 1 + (client - LEAD) / GROUP;
  endfunction

  // CROSSINGS
  logic [REQUEST-1:0] request_out;
  logic               unused_full_a, unused_full_b, unused_empty_a, unused_empty_b;
  logic               unused_drained_a, unused_drained_b, unused_response_ready;
  logic [$clog2(REQUEST_DEPTH):0] unused_free_a;
  logic [$clog2(DEPTH):0] unused_free_b;

  async_fifo #(.WIDTH(REQUEST), .DEPTH(REQUEST_DEPTH)) u_requests (
    .wr_clk(dec_clk), .wr_rst_n(dec_rst_n), .wr_valid(send && !voiding), .wr_ready(request_ready),
    .wr_data(send_word), .wr_commit(1'b0), .wr_abort(1'b0), .wr_full(unused_full_a),
    .wr_free(unused_free_a),
    .rd_clk(mem_clk), .rd_rst_n(mem_rst_n), .rd_valid(mem_req_valid), .rd_ready(mem_req_ready),
    .rd_data(request_out), .rd_empty(unused_empty_a), .rd_drained(unused_drained_a), .rd_commit()
  );

  if (READ_ONLY) begin : g_read_request
    assign mem_req_write = 1'b0;
    assign mem_req_wdata = '0;
    assign {mem_req_addr, mem_req_byte_en} = request_out;
  end else begin : g_request
    assign {mem_req_write, mem_req_addr, mem_req_wdata, mem_req_byte_en} = request_out;
  end

  // While the mem_clk side is in reset its responses are discarded here.
  async_fifo #(.WIDTH(36), .DEPTH(DEPTH)) u_responses (
    .wr_clk(mem_clk), .wr_rst_n(mem_rst_n), .wr_valid(mem_rsp_valid && !(WRITE_ACKS && mem_rsp_write)),
    .wr_ready(unused_response_ready), .wr_data(mem_rsp_rdata), .wr_commit(1'b0),
    .wr_abort(1'b0), .wr_full(unused_full_b), .wr_free(unused_free_b),
    .rd_clk(dec_clk), .rd_rst_n(dec_rst_n), .rd_valid(response_valid), .rd_ready(response_take),
    .rd_data(response_data), .rd_empty(unused_empty_b), .rd_drained(unused_drained_b), .rd_commit()
  );

  // WRITE ANSWERS
  // The mem_clk side counts write responses in Gray code and the count is
  // synchronized like a FIFO pointer. Neither count has a reset: while the
  // bridge answers a mem_clk reset itself, the dec_clk count follows the
  // synchronized one, so answers of writes from before the reset are dropped.
  if (WRITE_ACKS) begin : g_write_acks
    /* verilator lint_off PROCASSINIT */
    logic [AW-1:0] acks_mem  = '0;
    logic [AW-1:0] acks_gray = '0;
    logic [AW-1:0] acks_seen = '0;
    logic [AW-1:0] acks_used = '0;
    /* verilator lint_on PROCASSINIT */
    logic [AW-1:0] acks_sync;

    always_ff @(posedge mem_clk) begin
      if (mem_rsp_valid && mem_rsp_write) acks_mem <= acks_mem + 1'b1;
      acks_gray <= acks_mem ^ (acks_mem >> 1);
    end

    for (genvar i = 0; i < AW; i++) begin : g_sync
      sync_bit u_sync (.clk(dec_clk), .rst_n(1'b1), .d(acks_gray[i]), .q(acks_sync[i]));
    end

    always_ff @(posedge dec_clk) begin
      for (int i = 0; i < AW; i++) acks_seen[i] <= ^(acks_sync >> i);
      if (voiding)                     acks_used <= acks_seen;
      else if (deliver && answer_write) acks_used <= acks_used + 1'b1;
    end

    assign ack_waiting = acks_seen != acks_used;
  end else begin : g_no_write_acks
    logic unused_write;

    assign unused_write = mem_rsp_write;
    assign ack_waiting  = 1'b0;
  end

endmodule
