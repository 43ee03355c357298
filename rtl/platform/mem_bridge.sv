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
  logic [CW-1:0] last_grant;
  logic [CW-1:0] choice;
  logic          found;
  logic [$clog2(CREDITS+1)-1:0] in_flight;
  logic          request_ready;
  logic          issue;
  logic          deliver;
  logic          live;

  assign live = dec_rst_n && !flush;

  always_comb begin
    /* verilator lint_off UNUSEDSIGNAL */
    int index;  // only the low bits select a port
    /* verilator lint_on UNUSEDSIGNAL */
    choice = last_grant;
    found  = 1'b0;
    for (int step = CLIENTS; step >= 1; step--) begin
      index = (int'(last_grant) + step) % CLIENTS;
      if (req_valid[index]) begin
        choice = CW'(index);
        found  = 1'b1;
      end
    end
  end

  assign issue = live && found && request_ready && int'(in_flight) < CREDITS;

  always_comb begin
    req_ready = '0;
    if (issue) req_ready[choice] = 1'b1;
  end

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
      last_grant <= CW'(CLIENTS - 1);
      in_flight  <= '0;
      order_head <= '0;
      order_tail <= '0;
    end else if (flush) begin
      in_flight  <= '0;
      order_head <= '0;
      order_tail <= '0;
    end else begin
      if (issue) begin
        last_grant <= choice;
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

  // CROSSINGS
  logic [REQUEST-1:0] request_in;
  logic [REQUEST-1:0] request_out;
  logic               unused_full_a, unused_full_b, unused_empty_a, unused_empty_b;
  logic               unused_drained_a, unused_drained_b, unused_response_ready;
  logic [$clog2(DEPTH):0] unused_free_a, unused_free_b;

  assign request_in = {req_write[choice], req_addr[choice], req_wdata[choice], req_byte_en[choice]};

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
