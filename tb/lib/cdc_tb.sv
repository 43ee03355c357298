`timescale 1ns / 1ps

module cdc_tb;

  logic src_clk = 0, dst_clk = 0;
  real  src_half = 4.0, dst_half = 3.1;

  always #(src_half) src_clk = ~src_clk;
  always #(dst_half) dst_clk = ~dst_clk;

  initial forever begin
    #(1013);
    src_half = 2.0 + 4.0 * ($urandom % 1000) / 1000.0;
    dst_half = 2.0 + 4.0 * ($urandom % 1000) / 1000.0;
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("%0t ERROR %s", $realtime, message);
  endtask

  // SYNC RESET
  logic arst_n = 0;
  logic rst_n;
  int   edges_since_release = 0;

  sync_reset #(.STAGES(3)) u_reset (.clk(dst_clk), .arst_n(arst_n), .rst_n(rst_n));

  always @(posedge dst_clk) edges_since_release = arst_n ? edges_since_release + 1 : 0;

  always @(negedge arst_n) #0.01 if (rst_n !== 1'b0) fail("sync_reset not asserted at once");

  always @(posedge rst_n) if (edges_since_release != 3)
    fail($sformatf("sync_reset released after %0d edges", edges_since_release));

  // SYNC BIT
  logic level = 0;
  logic level_sync;
  logic [2:0] level_history;

  sync_bit u_bit (.clk(dst_clk), .rst_n(1'b1), .d(level), .q(level_sync));

  always @(posedge src_clk) if ($urandom % 16 == 0) level <= ~level;

  // The bench samples the input on the same edges as the chain, so the output
  // must be exactly the input of two edges before, never a later one.
  always @(posedge dst_clk) begin
    level_history <= {level_history[1:0], level};
    if (level_sync !== level_history[1] && $realtime > 100)
      fail("sync_bit output is not the input of two edges before");
  end

  // PULSE SYNC
  logic src_rst_n = 0, dst_rst_n = 0;
  logic src_pulse = 0, src_busy, dst_pulse;
  int   pulses_sent = 0, pulses_seen = 0, pulses_uncertain = 0;
  bit   dst_window = 0;

  pulse_sync u_pulse (
    .src_clk, .src_rst_n, .src_pulse, .src_busy,
    .dst_clk, .dst_rst_n, .dst_pulse
  );

  always @(posedge src_clk) begin
    src_pulse <= 0;
    if (src_rst_n && !src_busy && !src_pulse && $urandom % 4 == 0) begin
      src_pulse <= 1;
      pulses_sent++;
      if (dst_window) pulses_uncertain++;
    end
  end

  always @(posedge dst_clk) if (dst_pulse) pulses_seen++;

  // HANDSHAKE SYNC
  logic        hs_valid = 0;
  logic        hs_ready;
  logic [31:0] hs_data = 0;
  logic        hs_dst_valid;
  logic [31:0] hs_dst_data;
  int          values_sent = 0, values_seen = 0;
  logic [31:0] last_seen = 0;

  handshake_sync #(.WIDTH(32)) u_handshake (
    .src_clk, .src_rst_n, .src_valid(hs_valid), .src_ready(hs_ready), .src_data(hs_data),
    .dst_clk, .dst_rst_n, .dst_valid(hs_dst_valid), .dst_data(hs_dst_data)
  );

  // Values are sent in increasing order, so a torn or repeated value shows.
  always @(posedge src_clk) begin
    if (hs_valid && hs_ready) begin
      values_sent++;
      hs_valid <= 0;
    end else if (!hs_valid && src_rst_n && $urandom % 3 == 0) begin
      hs_valid <= 1;
      hs_data  <= hs_data + 1 + $urandom % 1000;
    end
    if (!src_rst_n) hs_valid <= 0;
  end

  always @(posedge dst_clk) begin
    if (hs_dst_valid) begin
      values_seen++;
      if (hs_dst_data <= last_seen && values_seen > 1)
        fail($sformatf("handshake value %0d after %0d", hs_dst_data, last_seen));
      if (hs_dst_data > hs_data) fail($sformatf("handshake value %0d never sent", hs_dst_data));
      last_seen <= hs_dst_data;
    end
  end

  // TICK GEN
  logic       tick;
  logic [7:0] tick_count;
  int         cycles_since_tick = 0;
  int         ticks = 0;
  int         total_ticks = 0;

  tick_gen #(.CLOCK_HZ(1000), .TICK_HZ(100), .COUNT_WIDTH(8)) u_tick (
    .clk(dst_clk), .rst_n(rst_n), .tick(tick), .tick_count(tick_count)
  );

  always @(posedge dst_clk) begin
    if (!rst_n) begin
      ticks = 0;
      cycles_since_tick = 0;
    end else begin
      cycles_since_tick++;
      if (tick) begin
        if (ticks > 0 && cycles_since_tick != 10)
          fail($sformatf("tick after %0d cycles", cycles_since_tick));
        if (tick_count != 8'(ticks)) fail("tick count out of step");
        ticks++;
        total_ticks++;
        cycles_since_tick = 0;
      end
    end
  end

  // SCENARIO
  initial begin
    #50 arst_n = 1;
    @(posedge src_clk) #0.1 src_rst_n = 1;
    @(posedge dst_clk) #0.1 dst_rst_n = 1;
    #20000;

    // Source reset alone, then destination reset alone, in mid-traffic.
    for (int round = 0; round < 10; round++) begin
      @(posedge src_clk) #0.1 src_rst_n = 0;
      #(200 + $urandom % 300);
      @(posedge src_clk) #0.1 src_rst_n = 1;
      #(3000);
      dst_window = 1;
      #(100);
      @(posedge dst_clk) #0.1 dst_rst_n = 0;
      #(200 + $urandom % 300);
      @(posedge dst_clk) #0.1 dst_rst_n = 1;
      #(100);
      dst_window = 0;
      #(3000);
      arst_n = 0;
      #(20 + $urandom % 50) arst_n = 1;
      #(3000);
    end

    #2000;
    // Pulses sent close to a destination reset may be lost, never doubled.
    if (pulses_seen > pulses_sent || pulses_seen < pulses_sent - pulses_uncertain)
      fail($sformatf("pulse_sync sent %0d, seen %0d, %0d near a reset", pulses_sent,
                     pulses_seen, pulses_uncertain));
    if (values_seen == 0 || total_ticks < 100) fail("too little traffic");
    $display("cdc_tb: %0d pulses sent, %0d seen, %0d near a reset, %0d values sent, %0d seen, %0d ticks, %0d errors",
             pulses_sent, pulses_seen, pulses_uncertain, values_sent, values_seen, total_ticks, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
