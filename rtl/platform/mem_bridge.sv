// Memory port bridge from dec_clk clients to one mem_clk controller port.
module mem_bridge #(
  parameter int CLIENTS   = 2,
  parameter int ADDR_BITS = 19,
  parameter int CREDITS   = 16   // requests in flight through the bridge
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
  output logic [35:0]                      rsp_rdata,

  input  logic                             mem_clk,
  input  logic                             mem_rst_n,
  output logic                             mem_req_valid,
  input  logic                             mem_req_ready,
  output logic                             mem_req_write,
  output logic [ADDR_BITS-1:0]             mem_req_addr,
  output logic [35:0]                      mem_req_wdata,
  output logic [3:0]                       mem_req_byte_en,
  input  logic                             mem_rsp_valid,
  input  logic [35:0]                      mem_rsp_rdata
);

  localparam int CW      = CLIENTS > 1 ? $clog2(CLIENTS) : 1;
  localparam int REQUEST = 1 + ADDR_BITS + 36 + 4;
  // The response FIFO is twice the credit count, because its write side
  // sees the read pointer a few cycles late and must never look full.
  localparam int DEPTH   = 2 * CREDITS;

  // PORT REGISTERS
  // Every client hands its request to a holding register and sees req_ready
  // from a flip-flop. The grant is picked from the holding registers and
  // registered before the request is sent, so no path runs from a client
  // through the arbiter back to a client, and the request mux is driven by
  // flip-flops. A port takes at most one request every third cycle.
  logic [CLIENTS-1:0]              hold_valid;
  logic [CLIENTS-1:0][REQUEST-1:0] hold_word;
  logic [CLIENTS-1:0]              ready_q;
  logic [CLIENTS-1:0]              accept;
  logic [CLIENTS-1:0]              taken;
  logic [CLIENTS-1:0]              hold_next;

  // flush closes the ports in its own first cycle, one before ready_q follows.
  assign req_ready = ready_q & {CLIENTS{!flush}};
  assign accept    = req_valid & req_ready;

  always_ff @(posedge dec_clk) begin
    for (int c = 0; c < CLIENTS; c++)
      if (accept[c]) hold_word[c] <= {req_write[c], req_addr[c], req_wdata[c], req_byte_en[c]};
  end

  // ARBITRATION
  // The lowest waiting client above the last grant wins, else the lowest
  // one. Each client tests the clients below it on its own, so the grant is
  // a few LUTs deep rather than a ripple through all of them. The client
  // already granted is left out, because its request leaves in this cycle.
  logic [CLIENTS-1:0] after_last;   // clients above the last grant
  logic [CLIENTS-1:0] waiting;
  logic [CLIENTS-1:0] masked;
  logic [CLIENTS-1:0] grant_masked;
  logic [CLIENTS-1:0] grant_plain;
  logic [CLIENTS-1:0] grant;
  logic [CLIENTS-1:0] after_grant;
  logic [CW-1:0]      choice;
  logic [CLIENTS-1:0] granted;
  logic [CW-1:0]      granted_client;
  logic               selected;     // a granted request waits to be sent
  logic [$clog2(CREDITS+1)-1:0] in_flight;
  logic          request_ready;
  logic          issue;
  logic          advance;
  logic          voiding;           // mem_clk reset seen, accepted requests still unanswered
  logic          draining;

  always_comb begin
    logic [CLIENTS-1:0] lower;

    waiting = hold_valid & ~granted;
    masked  = waiting & after_last;
    for (int i = 0; i < CLIENTS; i++) begin
      lower           = CLIENTS'((64'd1 << i) - 64'd1);
      grant_masked[i] = masked[i] && (masked & lower) == '0;
      grant_plain[i]  = waiting[i] && (waiting & lower) == '0;
    end
    grant = masked != '0 ? grant_masked : grant_plain;

    for (int i = 0; i < CLIENTS; i++) begin
      lower          = CLIENTS'((64'd1 << i) - 64'd1);
      after_grant[i] = (grant & lower) != '0;
    end

    choice = '0;
    for (int i = 0; i < CLIENTS; i++) choice = choice | ({CW{grant[i]}} & CW'(i));
  end

  // From the first cycle of a mem_clk reset until every request accepted
  // before it has been answered, requests are not sent to memory but answered
  // with zero data. A client outside the mem_clk domain would otherwise wait
  // for ever on a response lost in the reset.
  assign voiding   = flush || draining;
  assign issue     = selected && (voiding || request_ready) && int'(in_flight) < CREDITS;
  assign advance   = !selected || issue;
  assign taken     = issue ? granted : '0;
  assign hold_next = accept | (hold_valid & ~taken);

  always_ff @(posedge dec_clk or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      hold_valid     <= '0;
      ready_q        <= '0;
      granted        <= '0;
      granted_client <= '0;
      selected       <= 1'b0;
      after_last     <= '0;
    end else begin
      hold_valid <= hold_next;
      ready_q    <= voiding ? '0 : ~hold_next;
      if (advance) begin
        granted        <= grant;
        granted_client <= choice;
        selected       <= waiting != '0;
        if (waiting != '0) after_last <= after_grant;
      end
    end
  end

  // ORDER OF RESPONSES
  // Responses come back in request order, so a queue of client numbers
  // routes each one.
  logic [CW-1:0] order [CREDITS];
  logic [$clog2(CREDITS)-1:0] order_head;
  logic [$clog2(CREDITS)-1:0] order_tail;
  logic          response_valid;
  logic [35:0]   response_data;
  logic          deliver;

  assign deliver = voiding ? in_flight != '0 : response_valid;

  always_ff @(posedge dec_clk or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      in_flight  <= '0;
      order_head <= '0;
      order_tail <= '0;
      draining   <= 1'b0;
    end else begin
      if (issue) order_tail <= order_tail + 1'b1;
      if (deliver) order_head <= order_head + 1'b1;
      in_flight <= in_flight + $bits(in_flight)'(issue) - $bits(in_flight)'(deliver);
      if (flush) draining <= 1'b1;
      else if (hold_valid == '0 && in_flight == '0) draining <= 1'b0;
    end
  end

  always_ff @(posedge dec_clk) begin
    if (issue) order[order_tail] <= granted_client;
  end

  always_comb begin
    rsp_valid = '0;
    if (deliver) rsp_valid[order[order_head]] = 1'b1;
  end

  assign rsp_rdata = voiding ? '0 : response_data;

  // REQUEST MUX
  // The words are gated by the one-hot grant and ORed. The pair terms are
  // kept because abc otherwise folds the grant logic into every data bit,
  // which costs about 150 LUTs at 17 clients.
  localparam int PAIRS = (CLIENTS + 1) / 2;
  logic [REQUEST-1:0] request_in;
  (* keep *) logic [PAIRS-1:0][REQUEST-1:0] pair_word;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_word[p] = {REQUEST{granted[2*p]}} & hold_word[2*p];
      if (2 * p + 1 < CLIENTS) pair_word[p] = pair_word[p] | ({REQUEST{granted[2*p+1]}} & hold_word[2*p+1]);
    end
    request_in = '0;
    for (int p = 0; p < PAIRS; p++) request_in = request_in | pair_word[p];
  end

  // CROSSINGS
  logic [REQUEST-1:0] request_out;
  logic               unused_full_a, unused_full_b, unused_empty_a, unused_empty_b;
  logic               unused_drained_a, unused_drained_b, unused_response_ready;
  logic [$clog2(DEPTH):0] unused_free_a, unused_free_b;

  async_fifo #(.WIDTH(REQUEST), .DEPTH(DEPTH)) u_requests (
    .wr_clk(dec_clk), .wr_rst_n(dec_rst_n), .wr_valid(issue && !voiding), .wr_ready(request_ready),
    .wr_data(request_in), .wr_commit(1'b0), .wr_abort(1'b0), .wr_full(unused_full_a),
    .wr_free(unused_free_a),
    .rd_clk(mem_clk), .rd_rst_n(mem_rst_n), .rd_valid(mem_req_valid), .rd_ready(mem_req_ready),
    .rd_data(request_out), .rd_empty(unused_empty_a), .rd_drained(unused_drained_a)
  );

  assign {mem_req_write, mem_req_addr, mem_req_wdata, mem_req_byte_en} = request_out;

  // While the mem_clk side is in reset its responses are discarded here.
  async_fifo #(.WIDTH(36), .DEPTH(DEPTH)) u_responses (
    .wr_clk(mem_clk), .wr_rst_n(mem_rst_n), .wr_valid(mem_rsp_valid),
    .wr_ready(unused_response_ready), .wr_data(mem_rsp_rdata), .wr_commit(1'b0),
    .wr_abort(1'b0), .wr_full(unused_full_b), .wr_free(unused_free_b),
    .rd_clk(dec_clk), .rd_rst_n(dec_rst_n), .rd_valid(response_valid), .rd_ready(1'b1),
    .rd_data(response_data), .rd_empty(unused_empty_b), .rd_drained(unused_drained_b)
  );

endmodule
