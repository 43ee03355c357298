// Pipelined synchronous SRAM controller with client ports served by a weighted round robin.
module sram_ctrl #(
  parameter int PORTS     = 4,
  parameter int ADDR_BITS = 21,
  parameter int RUN       = 1,
  parameter int SLOTS     = 0,
  parameter logic [63:0] WHEEL = '0
) (
  input  logic                           mem_clk,
  input  logic                           sram_rd_clk,
  input  logic                           rst_n,

  input  logic [PORTS-1:0]               req_valid,
  output logic [PORTS-1:0]               req_ready,
  input  logic [PORTS-1:0]               req_write,
  input  logic [PORTS-1:0][ADDR_BITS-1:0] req_addr,
  input  logic [PORTS-1:0][35:0]         req_wdata,
  input  logic [PORTS-1:0][3:0]          req_byte_en,
  output logic [PORTS-1:0]               rsp_valid,
  output logic [35:0]                    rsp_rdata,  // shared by all ports
  output logic                           rsp_write,

  output logic                           sram_clk,
  output logic [ADDR_BITS-1:0]           sram_addr,
  output logic                           sram_ce_n,
  output logic                           sram_we_n,
  output logic                           sram_adv_ld,
  output logic [3:0]                     sram_bw_n,
  inout  wire  [35:0]                    sram_dq
);

  logic [ADDR_BITS-1:0] io_addr;
  logic                 io_ce_n;
  logic                 io_we_n;
  logic [3:0]           io_bw_n;
  logic [35:0]          io_wdata;
  logic                 io_drive;
  logic [35:0]          io_rdata;

  sram_ctrl_core #(.PORTS(PORTS), .ADDR_BITS(ADDR_BITS), .RUN(RUN), .SLOTS(SLOTS), .WHEEL(WHEEL)) u_core (
    .mem_clk, .rst_n, .req_valid, .req_ready, .req_write, .req_addr, .req_wdata, .req_byte_en,
    .rsp_valid, .rsp_rdata, .rsp_write, .io_addr, .io_ce_n, .io_we_n, .io_bw_n, .io_wdata, .io_drive,
    .io_rdata
  );

  sram_io #(.ADDR_BITS(ADDR_BITS)) u_io (
    .mem_clk, .sram_rd_clk, .addr(io_addr), .ce_n(io_ce_n), .we_n(io_we_n), .bw_n(io_bw_n),
    .wdata(io_wdata), .drive(io_drive), .rdata(io_rdata), .sram_clk, .sram_addr, .sram_ce_n,
    .sram_we_n, .sram_adv_ld, .sram_bw_n, .sram_dq
  );

endmodule
