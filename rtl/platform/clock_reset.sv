// Clock generation and per-domain resets of the receiver.
module clock_reset #(
  parameter int SRAM_READ_PHASE = 0,    // sram_rd_clk delay in 1/8 VCO cycles (167 ps)
  parameter int DEAD_CYCLES     = 300,  // 2 us of mem_clk without a receive clock edge
  parameter int STEADY_CYCLES   = 15000 // 100 us of mem_clk with a running receive clock
) (
  input  logic       ref_clk,
  input  logic       reset_n,
  input  logic       rx_a_clk,
  input  logic       rx_b_clk,

  output logic       mem_clk,
  output logic       sram_rd_clk,
  output logic       dec_clk,
  output logic       tx_clk,
  output logic       pix_clk,

  output logic       mem_rst_n,
  // Also sampled by the pulse synchronizers, which drop requests in reset.
  /* verilator lint_off SYNCASYNCNET */
  output logic       dec_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic       tx_rst_n,
  output logic       pix_rst_n,
  output logic       rx_a_rst_n,
  output logic       rx_b_rst_n,

  // dec_clk: SOFT_RESET pulses (bit 0 rx_a, 1 rx_b, 2 mem, 3 pix, 4 tx) and link state
  input  logic [4:0] soft_reset,
  input  logic [1:0] link_down,

  // mem_clk: port reset handshake with the merge
  output logic [1:0] rx_in_reset,
  input  logic [1:0] rx_flush_ack,

  // dec_clk: status
  output logic       pll0_locked,
  output logic       pll1_locked,
  output logic [1:0] rx_clock_running,
  output logic [1:0] rx_port_in_reset,
  output logic       mem_in_reset,
  output logic       pix_in_reset,
  output logic       tx_in_reset
);

  // PLL0
  // VCO 750 MHz from 25 MHz with internal feedback on CLKOP. A zero phase
  // offset is CPHASE = DIV - 1, and each FPHASE step adds 1/8 VCO cycle.
  logic pll0_lock;
  logic pll1_lock;

  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(6),
    .FEEDBK_PATH("INT_OP"),
    .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(5),  .CLKOP_CPHASE(4),  .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(5),
    .CLKOS_CPHASE(4 + SRAM_READ_PHASE / 8), .CLKOS_FPHASE(SRAM_READ_PHASE % 8),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(8), .CLKOS2_CPHASE(7), .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(6), .CLKOS3_CPHASE(5), .CLKOS3_FPHASE(0)
  ) u_pll0 (
    .CLKI(ref_clk), .CLKFB(1'b0), .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(mem_clk), .CLKOS(sram_rd_clk), .CLKOS2(dec_clk), .CLKOS3(tx_clk),
    .LOCK(pll0_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // PLL1
  // VCO 625 MHz. Feedback runs through the idle CLKOS divider (/5, 125 MHz)
  // so the phase detector sees 25 MHz instead of the 3.125 MHz minimum that
  // CLKOP feedback would need.
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(5),
    .FEEDBK_PATH("INT_OS"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(8), .CLKOP_CPHASE(7), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0)
  ) u_pll1 (
    .CLKI(ref_clk), .CLKFB(1'b0), .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pix_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(pll1_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // GLOBAL RESET
  // Board reset or PLL0 out of lock resets every domain together.
  logic global_n;
  logic mem_base_n;

  assign global_n = reset_n && pll0_lock;

  sync_reset u_dec_reset  (.clk(dec_clk), .arst_n(global_n), .rst_n(dec_rst_n));
  sync_reset u_base_reset (.clk(mem_clk), .arst_n(global_n), .rst_n(mem_base_n));

  // SOFT RESETS OF mem_clk, pix_clk AND tx_clk
  // Each request is stretched to 32 cycles of its own clock by a counter in
  // that domain, so a running clock sees its reset asserted in step.
  logic mem_soft;
  logic pix_soft;
  logic tx_soft;

  soft_stretch u_mem_soft (.src_clk(dec_clk), .src_rst_n(dec_rst_n), .request(soft_reset[2]),
                           .clk(mem_clk), .active(mem_soft));
  soft_stretch u_pix_soft (.src_clk(dec_clk), .src_rst_n(dec_rst_n), .request(soft_reset[3]),
                           .clk(pix_clk), .active(pix_soft));
  soft_stretch u_tx_soft  (.src_clk(dec_clk), .src_rst_n(dec_rst_n), .request(soft_reset[4]),
                           .clk(tx_clk), .active(tx_soft));

  sync_reset u_mem_reset (.clk(mem_clk), .arst_n(global_n && !mem_soft), .rst_n(mem_rst_n));
  sync_reset u_tx_reset  (.clk(tx_clk),  .arst_n(global_n && !tx_soft),  .rst_n(tx_rst_n));
  sync_reset u_pix_reset (.clk(pix_clk), .arst_n(global_n && pll1_lock && !pix_soft),
                          .rst_n(pix_rst_n));

  // RECEIVE DOMAINS
  logic [1:0] rx_clocks;
  logic [1:0] rx_rst;
  logic [1:0] port_soft;
  logic [1:0] link_down_mem;

  assign rx_clocks = {rx_b_clk, rx_a_clk};

  for (genvar p = 0; p < 2; p++) begin : g_port
    /* verilator lint_off PROCASSINIT */
    logic [1:0] beat = 2'b00;
    /* verilator lint_on PROCASSINIT */
    logic       beat_sync;
    logic       beat_last;
    logic [$clog2(DEAD_CYCLES+1)-1:0]   quiet;
    logic [$clog2(STEADY_CYCLES+1)-1:0] steady;
    logic       dead;
    logic       reason;
    logic       acknowledged;
    logic       hold;
    logic       hold_rx;
    logic       rx_rst_mem_n;

    // Clock watch: a divided copy of the receive clock must keep toggling.
    always_ff @(posedge rx_clocks[p]) beat <= beat + 1'b1;

    sync_bit u_beat_sync (.clk(mem_clk), .rst_n(1'b1), .d(beat[1]), .q(beat_sync));

    always_ff @(posedge mem_clk or negedge mem_base_n) begin
      if (!mem_base_n) begin
        beat_last <= 1'b0;
        quiet     <= '0;
        steady    <= '0;
        dead      <= 1'b1;
      end else begin
        beat_last <= beat_sync;
        if (beat_sync != beat_last) quiet <= '0;
        else if (!dead)             quiet <= quiet + 1'b1;
        if (quiet == ($bits(quiet))'(DEAD_CYCLES - 1)) dead <= 1'b1;
        else if (beat_sync != beat_last)              dead <= 1'b0;
        if (dead)                                                steady <= '0;
        else if (steady != ($bits(steady))'(STEADY_CYCLES))      steady <= steady + 1'b1;
      end
    end

    pulse_sync u_port_soft (.src_clk(dec_clk), .src_rst_n(dec_rst_n), .src_pulse(soft_reset[p]),
                            .src_busy(), .dst_clk(mem_clk), .dst_rst_n(mem_base_n),
                            .dst_pulse(port_soft[p]));

    sync_bit u_link_sync (.clk(mem_clk), .rst_n(mem_base_n), .d(link_down[p]),
                          .q(link_down_mem[p]));

    // Hold the port until the merge has drained it and the clock has run
    // steadily. The merge holds rx_flush_ack high until rx_in_reset falls.
    assign reason = dead || link_down_mem[p] || port_soft[p];

    always_ff @(posedge mem_clk or negedge mem_base_n) begin
      if (!mem_base_n) begin
        acknowledged <= 1'b0;
        hold         <= 1'b1;
      end else begin
        if (reason)                 acknowledged <= 1'b0;
        else if (rx_flush_ack[p])   acknowledged <= 1'b1;
        if (reason)                 hold <= 1'b1;
        else if (acknowledged && steady == ($bits(steady))'(STEADY_CYCLES)) hold <= 1'b0;
      end
    end

    // The hold crosses in step with the receive clock. A dead clock or the
    // global reset forces it asynchronously, which is safe only because no
    // receive clock edge can then arrive.
    sync_bit #(.STAGES(3), .RESET_VALUE(1'b1)) u_hold_sync (
      .clk(rx_clocks[p]), .rst_n(!dead && mem_base_n), .d(hold), .q(hold_rx)
    );

    sync_reset u_rx_reset (.clk(rx_clocks[p]), .arst_n(!hold_rx), .rst_n(rx_rst[p]));

    sync_bit #(.RESET_VALUE(1'b0)) u_rx_state (
      .clk(mem_clk), .rst_n(mem_base_n), .d(rx_rst[p]), .q(rx_rst_mem_n)
    );

    // The merge and the synchronizer take a registered copy. The merge sits
    // far from here, and the OR of two registers could glitch into the
    // synchronizer.
    logic in_reset_q;

    always_ff @(posedge mem_clk or negedge mem_base_n) begin
      if (!mem_base_n) in_reset_q <= 1'b1;
      else             in_reset_q <= hold || !rx_rst_mem_n;
    end

    assign rx_in_reset[p] = in_reset_q;

    sync_bit u_running (.clk(dec_clk), .rst_n(dec_rst_n), .d(!dead), .q(rx_clock_running[p]));
    sync_bit #(.RESET_VALUE(1'b1)) u_in_reset (
      .clk(dec_clk), .rst_n(dec_rst_n), .d(in_reset_q), .q(rx_port_in_reset[p])
    );
  end

  assign rx_a_rst_n = rx_rst[0];
  assign rx_b_rst_n = rx_rst[1];

  // STATUS IN dec_clk
  sync_bit u_lock0 (.clk(dec_clk), .rst_n(1'b1), .d(pll0_lock), .q(pll0_locked));
  sync_bit u_lock1 (.clk(dec_clk), .rst_n(1'b1), .d(pll1_lock), .q(pll1_locked));
  sync_bit #(.RESET_VALUE(1'b1)) u_mem_state (.clk(dec_clk), .rst_n(dec_rst_n), .d(!mem_rst_n),
                                              .q(mem_in_reset));
  sync_bit #(.RESET_VALUE(1'b1)) u_pix_state (.clk(dec_clk), .rst_n(dec_rst_n), .d(!pix_rst_n),
                                              .q(pix_in_reset));
  sync_bit #(.RESET_VALUE(1'b1)) u_tx_state  (.clk(dec_clk), .rst_n(dec_rst_n), .d(!tx_rst_n),
                                              .q(tx_in_reset));

endmodule
