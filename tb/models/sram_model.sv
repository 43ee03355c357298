// Pipelined no-turnaround synchronous SRAM at the pins, with protocol checks.
`timescale 1ns / 1ps

module sram_model #(
  parameter int  ADDR_BITS  = 21,
  parameter real T_CO       = 3.9,  // clock to read data at the FPGA pin, assumed part and board
  parameter real T_HOLD     = 1.6,  // read data hold at the FPGA pin after the next clock
  parameter bit  RANDOM_FILL = 1'b1
) (
  input  wire                 clk,
  input  wire                 ce_n,
  input  wire                 we_n,
  input  wire                 adv_ld,
  input  wire [3:0]           bw_n,
  input  wire [ADDR_BITS-1:0] addr,
  inout  wire [35:0]          dq
);

  logic [35:0] cells [0:(1 << ADDR_BITS) - 1];
  bit          written [0:(1 << ADDR_BITS) - 1];

  // Pipeline of accepted operations: stage 0 was sampled on the last edge.
  logic                 stage_active [0:1];
  logic                 stage_write  [0:1];
  logic [ADDR_BITS-1:0] stage_addr   [0:1];
  logic [3:0]           stage_bw_n   [0:1];
  logic [35:0] drive_value;
  logic driving = 1'b0;

  initial begin
    stage_active[0] = 1'b0;
    stage_active[1] = 1'b0;
  end
  int   errors = 0;
  int   reads = 0;
  int   writes = 0;

  assign dq = driving ? drive_value : 36'bz;

  task automatic protocol_error(input string message);
    errors++;
    if (errors <= 10) $display("%0t sram_model %m: PROTOCOL ERROR %s", $realtime, message);
  endtask

  function automatic logic [35:0] stored(input logic [ADDR_BITS-1:0] a);
    if (!written[a] && RANDOM_FILL) return {$urandom, 4'($urandom)};
    if (!written[a]) return 'x;
    return cells[a];
  endfunction

  always @(posedge clk) begin
    // Write data of the operation two edges back is sampled now.
    if (stage_active[1] && stage_write[1]) begin
      if (driving) protocol_error("write data slot while the SRAM still drives the bus");
      for (int lane = 0; lane < 4; lane++) begin
        if (!stage_bw_n[1][lane]) begin
          if ((^dq[lane*9 +: 9]) === 1'bx) protocol_error($sformatf("write data lane %0d not driven", lane));
          cells[stage_addr[1]][lane*9 +: 9] = dq[lane*9 +: 9];
        end
      end
      written[stage_addr[1]] = 1;
      writes++;
    end

    stage_active[1] = stage_active[0];
    stage_write[1]  = stage_write[0];
    stage_addr[1]   = stage_addr[0];
    stage_bw_n[1]   = stage_bw_n[0];
    stage_active[0] = 1'b0;

    if ($isunknown(ce_n)) begin
      protocol_error("ce_n unknown");
    end else if (!ce_n) begin
      if (adv_ld !== 1'b0) protocol_error("burst advance used");
      if ($isunknown(we_n) || $isunknown(addr)) protocol_error("control or address unknown");
      if (!we_n && $isunknown(bw_n)) protocol_error("byte writes unknown");
      stage_active[0] = 1'b1;
      stage_write[0]  = !we_n;
      stage_addr[0]   = addr;
      stage_bw_n[0]   = bw_n;
    end

    // Read data for the operation one edge back leaves tCO after this edge
    // and stays until tHOLD after the next edge, unless another read follows.
    // Between the hold of the old data and tCO of the new the bus is unknown,
    // so a capture outside the window reads X.
    if (stage_active[1] && !stage_write[1]) begin
      reads++;
      if (driving) drive_value <= #(T_HOLD) 'x;
      drive_value <= #(T_CO) stored(stage_addr[1]);
      driving     <= #(T_CO) 1'b1;
    end else if (driving) begin
      driving <= #(T_HOLD) 1'b0;
    end
  end

  // Bus contention shows as unknown bits while the SRAM drives a value.
  always @(dq) begin
    if (driving && (^dq) === 1'bx && (^drive_value) !== 1'bx)
      protocol_error("bus contention");
  end

endmodule
