// Placeholder for a memory client that never issues a request.
module stub_memory_client #(
  parameter int ADDR_BITS = 19
) (
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 req_valid,
  input  logic                 req_ready,
  output logic                 req_write,
  output logic [ADDR_BITS-1:0] req_addr,
  output logic [35:0]          req_wdata,
  output logic [3:0]           req_byte_en,
  input  logic                 rsp_valid,
  input  logic [35:0]          rsp_rdata
);

  logic unused;

  assign unused      = &{1'b0, clk, rst_n, req_ready, rsp_valid, rsp_rdata};
  assign req_valid   = 1'b0;
  assign req_write   = 1'b0;
  assign req_addr    = '0;
  assign req_wdata   = '0;
  assign req_byte_en = '0;

endmodule
