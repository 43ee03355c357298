// Placeholder for path_merge: drains both receive FIFOs and acknowledges port resets.
module stub_path_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  fifo_valid,
  output logic [1:0]  fifo_ready,
  input  logic [71:0] fifo_data,
  input  logic [1:0]  fifo_drained,
  input  logic [1:0]  rx_in_reset,
  output logic [1:0]  rx_flush_ack,
  output logic        mem_req_valid,
  input  logic        mem_req_ready,
  output logic        mem_req_write,
  output logic [20:0] mem_req_addr,
  output logic [35:0] mem_req_wdata,
  output logic [3:0]  mem_req_byte_en,
  input  logic        mem_rsp_valid,
  input  logic [35:0] mem_rsp_rdata
);

  logic unused;

  assign unused = &{1'b0, clk, fifo_valid, fifo_data, mem_req_ready, mem_rsp_valid, mem_rsp_rdata};

  assign fifo_ready      = {2{rst_n}};
  assign rx_flush_ack    = rx_in_reset & fifo_drained;
  assign mem_req_valid   = 1'b0;
  assign mem_req_write   = 1'b0;
  assign mem_req_addr    = '0;
  assign mem_req_wdata   = '0;
  assign mem_req_byte_en = '0;

endmodule
