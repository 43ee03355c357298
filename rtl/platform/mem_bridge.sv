// Memory port bridge from dec_clk clients to one mem_clk controller port.
module mem_bridge #(
  parameter int CLIENTS   = 2,
  parameter int ADDR_BITS = 19,
  parameter int CREDITS   = 16   // requests in flight through the bridge
) (
  input  logic                             dec_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                             dec_rst_n,   // also gates the ports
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

  // ARBITRATION (dec_clk)
  // The lowest request above the last grant wins, else the lowest request.
  // Each client tests the clients below it on its own, so the grant is a few
  // LUTs deep rather than a ripple through all of them.
  logic [CLIENTS-1:0] after_last;   // clients above the last grant
  logic [CLIENTS-1:0] masked;
  logic [CLIENTS-1:0] grant_masked;
  logic [CLIENTS-1:0] grant_plain;
  logic [CLIENTS-1:0] grant;
  logic [CLIENTS-1:0] after_grant;
  logic [CW-1:0]      choice;
  logic               found;
  logic [$clog2(CREDITS+1)-1:0] in_flight;
  logic          request_ready;
  logic          issue;
  logic          deliver;
  logic          live;

  assign live = dec_rst_n && !flush;

  always_comb begin
    logic [CLIENTS-1:0] lower;

    masked = req_valid & after_last;
    for (int i = 0; i < CLIENTS; i++) begin
      lower           = CLIENTS'((64'd1 << i) - 64'd1);
      grant_masked[i] = masked[i] && (masked & lower) == '0;
      grant_plain[i]  = req_valid[i] && (req_valid & lower) == '0;
    end
    grant = masked != '0 ? grant_masked : grant_plain;

    for (int i = 0; i < CLIENTS; i++) begin
      lower          = CLIENTS'((64'd1 << i) - 64'd1);
      after_grant[i] = (grant & lower) != '0;
    end

    choice = '0;
    for (int i = 0; i < CLIENTS; i++) choice = choice | ({CW{grant[i]}} & CW'(i));
  end

  assign found = |req_valid;
  assign issue = live && found && request_ready && int'(in_flight) < CREDITS;
  assign req_ready = issue ? grant : '0;

  // ORDER OF RESPONSES
  // Responses come back in request order, so a queue of client numbers
  // routes each one.
  logic [CW-1:0] order [CREDITS];
  logic [$clog2(CREDITS)-1:0] order_head;
  logic [$clog2(CREDITS)-1:0] order_tail;
  logic          response_valid;
  logic [35:0]   response_data;

  assign deliver = response_valid && live;

  always_ff @(posedge dec_clk or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      after_last <= '0;
      in_flight  <= '0;
      order_head <= '0;
      order_tail <= '0;
    end else if (flush) begin
      in_flight  <= '0;
      order_head <= '0;
      order_tail <= '0;
    end else begin
      if (issue) begin
        after_last <= after_grant;
        order_tail <= order_tail + 1'b1;
      end
      if (deliver) order_head <= order_head + 1'b1;
      in_flight <= in_flight + $bits(in_flight)'(issue) - $bits(in_flight)'(deliver);
    end
  end

  always_ff @(posedge dec_clk) begin
    if (issue) order[order_tail] <= choice;
  end

  always_comb begin
    rsp_valid = '0;
    if (deliver) rsp_valid[order[order_head]] = 1'b1;
  end

  assign rsp_rdata = response_data;

  // REQUEST MUX
  // The words are gated by the one-hot grant and ORed. The pair terms are
  // kept because abc otherwise folds the grant logic into every data bit,
  // which costs about 150 LUTs at 17 clients.
  localparam int PAIRS = (CLIENTS + 1) / 2;
  logic [REQUEST-1:0] request_in;
  (* keep *) logic [PAIRS-1:0][REQUEST-1:0] pair_word;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_word[p] = {REQUEST{grant[2*p]}} & {req_write[2*p], req_addr[2*p], req_wdata[2*p], req_byte_en[2*p]};
      if (2 * p + 1 < CLIENTS)
        pair_word[p] = pair_word[p] | ({REQUEST{grant[2*p+1]}} &
                       {req_write[2*p+1], req_addr[2*p+1], req_wdata[2*p+1], req_byte_en[2*p+1]});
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
    .wr_clk(dec_clk), .wr_rst_n(dec_rst_n), .wr_valid(issue), .wr_ready(request_ready),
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
