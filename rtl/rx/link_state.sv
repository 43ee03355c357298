// Link state of one receive port in dec_clk, with its link drop counter.
module link_state (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        port_enable,     // CONTROL bit of the port
  input  logic        phy_reset,       // PHY_CONTROL bit of the port
  input  logic        soft_reset,      // SOFT_RESET bit of the port, one cycle
  input  logic        link_up,         // in-band status, synchronized
  input  logic        port_in_reset,   // synchronized
  input  logic        clock_running,   // clock watch, synchronized

  output logic        link_down,
  output logic        link_live,
  output logic        link_up_last,
  output logic [30:0] link_drops
);

  logic [3:0] port_settled;
  logic [1:0] link_lost_hold;
  logic       link_lost;
  logic       running_last;
  logic       phy_held;
  logic       clock_stop;
  logic [2:0] loss_wait;
  logic       port_held;
  logic [9:0] held_wait;
  logic       link_drop;

  // An in-band link loss resets the port through link_down. The port reset
  // itself clears link_up, so a fall is taken only after the port has been out
  // of reset for 16 cycles.
  assign link_lost = link_up_last && !link_up && port_settled == 4'hF;

  // A fall counts as a drop only when no port reset, CONTROL disable, PHY
  // hold or SOFT_RESET of the port is active or has ended in the last 1,024
  // cycles. These reach link_up and port_in_reset through different clock
  // domains in either order, and a PHY released from its hold links again
  // only 5 us later.
  assign port_held = !port_enable || phy_reset || soft_reset || port_in_reset;
  assign link_drop = link_lost && !port_held && held_wait == '0;

  // A PHY held in reset may stop its clock, so a stop counts only once the
  // clock has run again after the hold.
  assign clock_stop = running_last && !clock_running && !phy_held && !phy_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_up_last   <= 1'b0;
      port_settled   <= '0;
      link_lost_hold <= '0;
      link_live      <= 1'b0;
      link_down      <= 1'b1;
      running_last   <= 1'b0;
      phy_held       <= 1'b0;
      loss_wait      <= '0;
      held_wait      <= '1;
      link_drops     <= '0;
    end else begin
      link_up_last <= link_up;
      link_live    <= link_up && !port_in_reset;
      // registered, because it crosses into mem_clk through a synchronizer
      link_down    <= !port_enable || phy_reset || link_lost_hold != 0;
      if (port_in_reset)
        port_settled <= '0;
      else if (port_settled != 4'hF)
        port_settled <= port_settled + 1'b1;

      if (link_lost)
        link_lost_hold <= 2'd3;
      else if (link_lost_hold != 0)
        link_lost_hold <= link_lost_hold - 1'b1;

      // RX_LINK_DROPS
      running_last <= clock_running;
      if (port_held)
        held_wait <= '1;
      else if (held_wait != '0)
        held_wait <= held_wait - 1'b1;

      if (phy_reset)
        phy_held <= 1'b1;
      else if (clock_running)
        phy_held <= 1'b0;

      // A stopped clock resets the port asynchronously, and link_up then falls
      // within a cycle of the clock watch. A fall is therefore counted as a
      // link loss only if the clock watch still sees the clock four cycles on.
      if (link_drop)
        loss_wait <= 3'd4;
      else if (loss_wait != 0)
        loss_wait <= loss_wait - 1'b1;

      if ((clock_stop || (loss_wait == 3'd1 && clock_running)) && link_drops != '1)
        link_drops <= link_drops + 1'b1;
    end
  end

endmodule
