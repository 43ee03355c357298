// Synchronous SRAM pins: I/O-cell registers, forwarded clock and read capture on sram_rd_clk.
module sram_io #(
  parameter int ADDR_BITS = 19
) (
  input  logic                 mem_clk,
  input  logic                 sram_rd_clk,

  // mem_clk, one cycle ahead of the pins
  input  logic [ADDR_BITS-1:0] addr,
  input  logic                 ce_n,
  input  logic                 we_n,
  input  logic [3:0]           bw_n,
  input  logic [35:0]          wdata,
  input  logic                 drive,
  output logic [35:0]          rdata,  // valid after the fourth mem_clk edge from the address launch

  output logic                 sram_clk,
  output logic [ADDR_BITS-1:0] sram_addr,
  output logic                 sram_ce_n,
  output logic                 sram_we_n,
  output logic                 sram_adv_ld,
  output logic [3:0]           sram_bw_n,
  inout  wire  [35:0]          sram_dq
);

  // OUTPUTS
  // Control and tristate registers start inactive, before mem_clk runs.
  /* verilator lint_off PROCASSINIT */
  (* syn_useioff = 1 *) logic [ADDR_BITS-1:0] addr_q;
  (* syn_useioff = 1 *) logic                 ce_n_q  = 1'b1;
  (* syn_useioff = 1 *) logic                 we_n_q  = 1'b1;
  (* syn_useioff = 1 *) logic [3:0]           bw_n_q  = '1;
  (* syn_useioff = 1 *) logic [35:0]          wdata_q;
  (* syn_useioff = 1 *) logic [35:0]          float_q = '1;  // one tristate register per pin
  /* verilator lint_on PROCASSINIT */

  // Every I/O register is its own always block with keep, because yosys
  // otherwise merges registers with equal inputs (the 36 tristate enables
  // above all) and nextpnr cannot pack one register into 36 I/O cells.
  (* keep *) always_ff @(posedge mem_clk) ce_n_q <= ce_n;
  (* keep *) always_ff @(posedge mem_clk) we_n_q <= we_n;

  for (genvar i = 0; i < ADDR_BITS; i++) begin : g_addr
    (* keep *) always_ff @(posedge mem_clk) addr_q[i] <= addr[i];
  end

  for (genvar i = 0; i < 4; i++) begin : g_lane
    (* keep *) always_ff @(posedge mem_clk) bw_n_q[i] <= bw_n[i];
  end

  for (genvar i = 0; i < 36; i++) begin : g_out
    (* keep *) always_ff @(posedge mem_clk) wdata_q[i] <= wdata[i];
    (* keep *) always_ff @(posedge mem_clk) float_q[i] <= !drive;
  end

  assign sram_addr   = addr_q;
  assign sram_ce_n   = ce_n_q;
  assign sram_we_n   = we_n_q;
  assign sram_bw_n   = bw_n_q;
  assign sram_adv_ld = 1'b0;

  // The SRAM samples on the rising edge of sram_clk, half a mem_clk period
  // after the I/O registers launch, which centres address and data.
  ODDRX1F u_clock (.D0(1'b0), .D1(1'b1), .SCLK(mem_clk), .RST(1'b0), .Q(sram_clk));

  // DATA PINS AND READ CAPTURE
  logic [35:0] pin_in;
  // The capture registers sit in the fabric next to the pads, because an I/O
  // cell has one clock and the output registers already hold it on mem_clk.
  // The flow fails any pad to capture route outside the read budget's window.
  (* keep *) logic [35:0] capture;

  for (genvar i = 0; i < 36; i++) begin : g_dq
    (* keep *) BB u_pad (.I(wdata_q[i]), .T(float_q[i]), .O(pin_in[i]), .B(sram_dq[i]));
  end

  always_ff @(posedge sram_rd_clk) capture <= pin_in;

  // Fixed-phase move into mem_clk on the first mem_clk edge after the
  // capture. Its routed delay must stay inside the budget of the SRAM note.
  (* keep *) logic [35:0] moved;

  always_ff @(posedge mem_clk) moved <= capture;

  assign rdata = moved;

endmodule
