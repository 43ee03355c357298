// Test copy of the SRAM pins whose read capture registers differ in control set, count and fanout.
module sram_io_variant #(
  parameter int ADDR_BITS    = 19,
  parameter int CONTROL_SETS = 1,   // 1 to 4, bit i takes set i % CONTROL_SETS
  parameter int CAPTURE_BITS = 36,  // data bits with a capture register
  parameter bit DUPLICATE    = 0    // second capture register on bit 0
) (
  input  logic                 mem_clk,
  input  logic                 sram_rd_clk,

  input  logic [ADDR_BITS-1:0] addr,
  input  logic                 ce_n,
  input  logic                 we_n,
  input  logic [3:0]           bw_n,
  input  logic [35:0]          wdata,
  input  logic                 drive,
  output logic [35:0]          rdata,

  output logic                 sram_clk,
  output logic [ADDR_BITS-1:0] sram_addr,
  output logic                 sram_ce_n,
  output logic                 sram_we_n,
  output logic                 sram_adv_ld,
  output logic [3:0]           sram_bw_n,
  inout  wire  [35:0]          sram_dq
);

  // OUTPUTS
  /* verilator lint_off PROCASSINIT */
  (* syn_useioff = 1 *) logic [ADDR_BITS-1:0] addr_q;
  (* syn_useioff = 1 *) logic                 ce_n_q  = 1'b1;
  (* syn_useioff = 1 *) logic                 we_n_q  = 1'b1;
  (* syn_useioff = 1 *) logic [3:0]           bw_n_q  = '1;
  (* syn_useioff = 1 *) logic [35:0]          wdata_q;
  (* syn_useioff = 1 *) logic [35:0]          float_q = '1;
  /* verilator lint_on PROCASSINIT */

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

  ODDRX1F u_clock (.D0(1'b0), .D1(1'b1), .SCLK(mem_clk), .RST(1'b0), .Q(sram_clk));

  // DATA PINS
  logic [35:0] pin_in;

  for (genvar i = 0; i < 36; i++) begin : g_dq
    (* keep *) BB u_pad (.I(wdata_q[i]), .T(float_q[i]), .O(pin_in[i]), .B(sram_dq[i]));
  end

  // READ CAPTURE
  // Sets are plain, enable on drive, asynchronous reset on ce_n and enable
  // on drive low. The last shares its enable net with the second but not
  // its polarity, which a slice cannot mix either.
  (* keep *) logic [35:0] capture;

  for (genvar i = 0; i < 36; i++) begin : g_capture
    if (i >= CAPTURE_BITS) begin : g_none
      assign capture[i] = 1'b0;
    end else if (i % CONTROL_SETS == 0) begin : g_plain
      always_ff @(posedge sram_rd_clk) capture[i] <= pin_in[i];
    end else if (i % CONTROL_SETS == 1) begin : g_drive
      always_ff @(posedge sram_rd_clk) if (drive) capture[i] <= pin_in[i];
    end else if (i % CONTROL_SETS == 2) begin : g_reset
      always_ff @(posedge sram_rd_clk or posedge ce_n)
        if (ce_n) capture[i] <= 1'b0;
        else      capture[i] <= pin_in[i];
    end else begin : g_float
      always_ff @(posedge sram_rd_clk) if (!drive) capture[i] <= pin_in[i];
    end
  end

  logic twin;

  if (DUPLICATE) begin : g_twin
    // The enable keeps yosys from merging it with the capture register of bit 0.
    logic twin_q;
    always_ff @(posedge sram_rd_clk) if (drive) twin_q <= pin_in[0];
    assign twin = twin_q;
  end else begin : g_single
    assign twin = 1'b0;
  end

  (* keep *) logic [35:0] moved;

  always_ff @(posedge mem_clk) moved <= capture ^ {35'd0, twin};

  assign rdata = moved;

endmodule
