`timescale 1ns / 1ps

module reg_bus_tb;

  logic clk = 0, rst = 1;
  always #5.333 clk = ~clk;

  // SOURCE DOMAIN
  logic source_clk = 0, source_rst = 1, source_run = 1;
  always #4 if (source_run) source_clk = ~source_clk;

  logic [30:0] source_count;
  logic [5:0][30:0] source_values;

  always_ff @(posedge source_clk or posedge source_rst)
    if (source_rst) source_count <= '0;
    else            source_count <= source_count + 1'b1;

  always_comb
    for (int k = 0; k < 6; k++) source_values[k] = source_count + 31'(1000 * k);

  logic [1:0] in_reset_sync = 2'b11;
  always @(posedge clk) in_reset_sync <= {in_reset_sync[0], source_rst};

  // COUNTERS AT 0x10 TO 0x15
  // The source is busy one cycle in eight and then shows a value that no
  // counter can have, so a word taken while busy fails the range checks.
  logic        counter_valid, counter_ready, counter_stale;
  logic [2:0]  counter_index;
  logic [30:0] counter_value;
  logic [2:0]  source_index;
  logic        source_busy;
  logic [30:0] source_value;

  assign source_busy  = source_count[2:0] == 3'd5;
  assign source_value = source_busy ? 31'h7FFF_FFFF : source_values[source_index];

  stat_mirror #(.COUNT(6)) u_mirror (
    .source_clk, .source_rst, .source_index, .source_select(), .source_value, .source_busy,
    .clk, .rst, .source_in_reset(in_reset_sync[1]),
    .word_valid(counter_valid), .word_ready(counter_ready), .word_index(counter_index),
    .word_value(counter_value), .stale(counter_stale)
  );

  // PATTERN WORDS
  // The other mirror words are written over and over with a fixed pattern,
  // after the counters. Address 0x49 alternates between two patterns while
  // toggle_49 is set.
  localparam logic [63:0] MIRROR_WORDS = 64'h00EF_003F_003F_030F;

  function automatic logic [31:0] pattern(int index);
    return {1'b0, 7'(index), 24'hA5_5A00 + 24'(index * 3)};
  endfunction

  function automatic bit is_pattern_word(int address);
    return address >= 8'h10 && address < 8'h50 && MIRROR_WORDS[address % 64] &&
           !(address >= 8'h10 && address < 8'h16);
  endfunction

  logic        mirror_write, mirror_ready;
  logic [5:0]  mirror_address;
  logic [30:0] mirror_value;
  logic [63:0] mirror_stale;
  logic [7:0]  pattern_address = 8'h20;
  logic        pattern_stale = 0;
  logic        toggle_49 = 0;
  logic        phase_49 = 0;

  assign counter_ready  = mirror_ready;
  assign mirror_write   = counter_valid || (!pattern_stale && is_pattern_word(int'(pattern_address)));
  assign mirror_address = counter_valid ? {3'b010, counter_index} : pattern_address[5:0];
  assign mirror_value   = counter_valid ? counter_value
                        : toggle_49 && pattern_address == 8'h49 && phase_49 ? 31'h1234_5678
                        : pattern(int'(pattern_address))[30:0];

  always @(posedge clk) begin
    if (!counter_valid && mirror_ready) begin
      if (pattern_address == 8'h49)
        phase_49 <= !phase_49;
      if (toggle_49)
        pattern_address <= 8'h49;
      else
        pattern_address <= pattern_address == 8'h4F ? 8'h10 : pattern_address + 1'b1;
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) mirror_stale[i] = pattern_stale;
    mirror_stale[21:16] = {6{counter_stale}};
  end

  logic [1:0][30:0] link_drops;
  logic [3:0][30:0] decoder_counts;
  logic [30:0]      parity_count;

  always_comb begin
    link_drops[0] = pattern(8'h16)[30:0];
    link_drops[1] = pattern(8'h26)[30:0];
    for (int k = 0; k < 4; k++) decoder_counts[k] = pattern(8'h44 + k)[30:0];
    parity_count = pattern(8'h34)[30:0];
  end

  // DEVICE
  logic spi_sck = 0, spi_cs_n = 1, spi_mosi = 0;
  logic spi_miso, spi_miso_enable, irq_n;
  logic log_valid = 0;
  logic [27:0] log_entry = '0;
  logic [1:0] mdc, mdio_out, mdio_oe;
  logic [1:0] mdio_in = 2'b11;
  logic [5:0] irq_event = '0;

  /* verilator lint_off PINCONNECTEMPTY */
  reg_bus dut (
    .clk, .rst, .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_enable, .irq_n,
    .port_enable(), .video_enable(), .status_enable(), .soft_reset(), .phy_reset(),
    .rx_mac(), .rx_ip(), .rx_udp_port(), .head_mac(), .head_ip(), .head_udp_port(),
    .vid_htotal(), .vid_vblank(),
    .status(18'h2_5A5A), .link_drops, .parity_count, .decoder_counts,
    .mirror_write, .mirror_ready, .mirror_address, .mirror_value, .mirror_stale,
    .irq_event, .led_default(4'h5),
    .log_valid, .log_entry,
    .led(), .flash_cs_n(), .flash_mosi(), .flash_clk(), .flash_miso(1'b0),
    .mdc, .mdio_out, .mdio_oe, .mdio_in
  );
  /* verilator lint_on PINCONNECTEMPTY */

  int errors = 0;
  int checks = 0;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] expected);
    checks++;
    if (got !== expected) begin
      errors++;
      if (errors <= 20) $display("%0t ERROR %s: read %h, expected %h", $realtime, what, got, expected);
    end
  endtask

  // SPI MASTER, MODE 0 AT 10 MHZ
  real sck_high = 50.0;   // ns, of a 100 ns period

  task automatic spi_byte(input logic [7:0] out, output logic [7:0] in);
    for (int b = 7; b >= 0; b--) begin
      spi_mosi = out[b];
      #(100.0 - sck_high) spi_sck = 1;
      if (!spi_miso_enable && spi_cs_n == 0) in[b] = 1'bx;
      else in[b] = spi_miso;
      #(sck_high) spi_sck = 0;
    end
  endtask

  task automatic spi_read_burst(input logic [7:0] address, input int words, output logic [31:0] data [64]);
    logic [7:0] unused;
    logic [7:0] value;
    spi_cs_n = 0;
    #100;
    spi_byte(8'h03, unused);
    spi_byte(address, unused);
    spi_byte(8'h00, unused);
    for (int w = 0; w < words; w++)
      for (int k = 3; k >= 0; k--) begin
        spi_byte(8'h00, value);
        data[w][k*8 +: 8] = value;
      end
    #100 spi_cs_n = 1;
    #200;
  endtask

  task automatic spi_read(input logic [7:0] address, output logic [31:0] value);
    logic [31:0] data [64];
    spi_read_burst(address, 1, data);
    value = data[0];
  endtask

  task automatic spi_write(input logic [7:0] address, input logic [31:0] value);
    logic [7:0] unused;
    spi_cs_n = 0;
    #100;
    spi_byte(8'h02, unused);
    spi_byte(address, unused);
    for (int k = 3; k >= 0; k--) spi_byte(value[k*8 +: 8], unused);
    #100 spi_cs_n = 1;
    #200;
  endtask

  // A read that ends after the dummy byte and the given number of data bits
  task automatic spi_read_cut(input logic [7:0] address, input int bits);
    logic [7:0] unused;
    spi_cs_n = 0;
    #100;
    spi_byte(8'h03, unused);
    spi_byte(address, unused);
    spi_byte(8'h00, unused);
    for (int b = 0; b < bits; b++) begin
      #(100.0 - sck_high) spi_sck = 1;
      #(sck_high) spi_sck = 0;
    end
    #100 spi_cs_n = 1;
    #200;
  endtask

  // Register write with a log entry or IRQ event in the cycle that the
  // register bus takes the write
  task automatic write_meeting(input logic [7:0] address, input logic [31:0] data,
                               input logic [5:0] event_bits, input bit add_entry, input logic [27:0] entry);
    fork
      spi_write(address, data);
      begin
        wait (dut.write_strobe === 1'b1);
        #1;
        irq_event = event_bits;
        log_valid = add_entry;
        log_entry = entry;
        @(posedge clk) #1;
        irq_event = '0;
        log_valid = 0;
      end
    join
  endtask

  // PHY ON PORT A
  // The PHY counts the master's bits on falling MDC and drives the read data
  // for bits 48 to 63. It keeps the 32 bits after the preamble of a frame.
  logic [15:0] phy_data = 16'hBEEF;
  int          phy_bit = 0;
  logic [31:0] phy_frame = '0;

  always @(posedge mdc[0]) if (phy_bit >= 32 && phy_bit < 64 && mdio_oe[0])
    phy_frame <= {phy_frame[30:0], mdio_out[0]};

  always @(negedge mdc[0]) begin
    phy_bit = phy_bit + 1;
    mdio_in[0] = phy_bit >= 48 && phy_bit < 64 ? phy_data[63 - phy_bit] : 1'b1;
  end

  bit watch_irq = 0;
  bit irq_rose = 0;
  always @(posedge irq_n) if (watch_irq) irq_rose = 1;

  logic [31:0] value;
  logic [31:0] burst [64];
  logic [31:0] expected;

  initial begin
    #100 rst = 0;
    #50 source_rst = 0;
    #2000;

    // IDENTITY AND WRITABLE REGISTERS
    spi_read(8'h00, value);
    check("ID", value, 32'h4A32_0001);
    spi_read(8'h01, value);
    check("CONTROL reset", value, 32'h0001_0007);
    spi_write(8'h01, 32'hFFFF_FFFF);
    spi_read(8'h01, value);
    check("CONTROL written", value, 32'h0001_0007);
    spi_write(8'h01, 32'h0000_0002);
    spi_read(8'h01, value);
    check("CONTROL written", value, 32'h0000_0002);
    spi_write(8'h1A, 32'hC0A8_0102);
    spi_write(8'h71, 32'h1234_5678);
    spi_read(8'h1A, value);
    check("RX_A_IP", value, 32'hC0A8_0102);
    spi_read(8'h71, value);
    check("HEAD_MAC low", value, 32'h1234_5678);
    spi_read(8'h03, value);
    check("STATUS", value, 32'h0002_5A5A);

    // MIRROR WORDS, one burst over the window after the counters. Words that
    // are neither mirrored, direct nor writable read zero.
    spi_read_burst(8'h16, 58, burst);
    for (int i = 6; i < 64; i++) begin
      case (8'(i + 16))
        8'h18: expected = 32'h0000_024A;
        8'h19: expected = 32'h3200_000A;
        8'h1A: expected = 32'hC0A8_0102;
        8'h1B: expected = 32'h0000_4A32;
        8'h28: expected = 32'h0000_024A;
        8'h29: expected = 32'h3200_000B;
        8'h2A: expected = 32'hA9FE_4B0A;
        8'h2B: expected = 32'h0000_4A32;
        8'h16, 8'h26, 8'h34, 8'h44, 8'h45, 8'h46, 8'h47: expected = pattern(i + 16);
        default: expected = is_pattern_word(i + 16) ? pattern(i + 16) : 32'h0;
      endcase
      check($sformatf("burst word 0x%h", 8'(i + 16)), burst[i - 6], expected);
    end

    // A word written on every other cycle reads one of its two values
    toggle_49 = 1;
    for (int k = 0; k < 8; k++) begin
      spi_read(8'h49, value);
      checks++;
      if (value != pattern(8'h49) && value != 32'h1234_5678) begin
        errors++;
        $display("%0t ERROR 0x49 while rewritten: %h", $realtime, value);
      end
    end
    toggle_49 = 0;

    // Pattern words STALE while their source says so, and back after it
    pattern_stale = 1;
    #1000;
    spi_read_burst(8'h30, 2, burst);
    check("0x30 STALE", burst[0], 32'h8000_0000);
    check("0x31 STALE", burst[1], 32'h8000_0000);
    spi_read(8'h34, value);
    check("0x34 counted in dec_clk, never STALE", value, pattern(8'h34));
    pattern_stale = 0;
    #5000;
    spi_read(8'h30, value);
    check("0x30 after STALE", value, pattern(8'h30));

    // COUNTERS IN RANGE, read twenty times over
    for (int r = 0; r < 20; r++) begin
      spi_read_burst(8'h10, 6, burst);
      for (int k = 0; k < 6; k++) begin
        checks++;
        if (burst[k][31] || burst[k][30:0] > source_count + 31'(1000 * k)) begin
          errors++;
          $display("%0t ERROR counter 0x%h: %h, source at %0d", $realtime, 8'(8'h10 + k), burst[k], source_count);
        end
      end
    end

    // STALE
    spi_read(8'h10, value);
    if (value[31] || value == 0 || value[30:0] > source_count) begin
      errors++;
      $display("%0t ERROR counter 0x10 while running: %h, source at %0d", $realtime, value, source_count);
    end
    checks++;
    source_rst = 1;
    #2000;
    for (int k = 0; k < 6; k++) begin
      spi_read(8'(8'h10 + k), value);
      check($sformatf("0x%h in source reset", 8'(8'h10 + k)), value, 32'h8000_0000);
    end
    source_rst = 0;
    #5000;
    spi_read(8'h11, value);
    checks++;
    if (value[31] || value[30:0] < 31'd1000 || value[30:0] > 31'd1000 + source_count) begin
      errors++;
      $display("%0t ERROR counter 0x11 after source reset: %h, source at %0d", $realtime, value, source_count);
    end
    source_run = 0;
    #60000;
    spi_read(8'h12, value);
    check("0x12 with the source clock stopped", value, 32'h8000_0000);
    source_run = 1;
    #5000;
    spi_read(8'h12, value);
    checks++;
    if (value[31] || value[30:0] < 31'd2000) begin
      errors++;
      $display("%0t ERROR counter 0x12 after the clock returned: %h", $realtime, value);
    end

    // ERROR LOG
    spi_read(8'h61, value);
    check("LOG_STATUS empty", value, 32'h0);
    for (int e = 0; e < 3; e++) begin
      @(posedge clk) #1 log_valid = 1;
      log_entry = 28'h0AB_C000 + 28'(e);
      @(posedge clk) #1 log_valid = 0;
    end
    spi_read(8'h61, value);
    check("LOG_STATUS three", value, 32'd3);
    spi_read(8'h04, value);
    check("IRQ_STATUS log bit", value & 32'h10, 32'h10);
    for (int e = 0; e < 3; e++) begin
      spi_read(8'h60, value);
      check($sformatf("LOG entry %0d", e), value, {1'b1, 3'd0, 28'h0AB_C000 + 28'(e)});
    end
    spi_read(8'h60, value);
    check("LOG empty", value, 32'h0);
    spi_write(8'h04, 32'h10);
    spi_read(8'h04, value);
    check("IRQ_STATUS log bit cleared once empty", value & 32'h10, 32'h0);
    for (int e = 0; e < 65; e++) begin
      @(posedge clk) #1 log_valid = 1;
      log_entry = 28'(e);
      @(posedge clk) #1 log_valid = 0;
    end
    spi_read(8'h61, value);
    check("LOG_STATUS overflow", value, 32'h0001_0040);
    spi_read(8'h60, value);
    check("LOG first after overflow", value, {1'b1, 31'd0});

    // Overflow flag cleared by a write of 1, and kept by a drop in that cycle
    spi_write(8'h61, 32'hFFFE_FFFF);
    spi_read(8'h61, value);
    check("LOG_STATUS write of 0 to bit 16", value, 32'h0001_003F);
    spi_write(8'h61, 32'h0001_0000);
    spi_read(8'h61, value);
    check("LOG_STATUS overflow cleared", value, 32'h0000_003F);
    @(posedge clk) #1 log_valid = 1;
    log_entry = 28'h0DD_0040;
    @(posedge clk) #1 log_valid = 0;
    write_meeting(8'h61, 32'h0001_0000, '0, 1, 28'h0DD_0041);
    spi_read(8'h61, value);
    check("LOG_STATUS drop in the clearing cycle", value, 32'h0001_0040);
    spi_write(8'h61, 32'h0001_0000);
    spi_read(8'h61, value);
    check("LOG_STATUS cleared while full", value, 32'h0000_0040);

    // LOG ENTRIES REMOVED ONLY BY A WHOLE WORD
    // The slave takes the word of 0x60 at the end of a read of 0x5F, and a
    // read of 0x60 can stop before its last bit. Neither removes the entry.
    spi_read(8'h5F, value);
    check("0x5F", value, 32'h0);
    spi_read_burst(8'h5E, 2, burst);
    spi_read(8'h60, value);
    check("LOG entry after reads that end at 0x5F", value, {1'b1, 3'd0, 28'd1});
    spi_read_cut(8'h60, 0);
    spi_read_cut(8'h60, 8);
    spi_read_cut(8'h60, 31);
    spi_read(8'h60, value);
    check("LOG entry after reads cut short", value, {1'b1, 3'd0, 28'd2});
    spi_read_burst(8'h60, 2, burst);
    check("LOG entry in a burst", burst[0], {1'b1, 3'd0, 28'd3});
    check("LOG_STATUS after the entry in a burst", burst[1], 32'd61);
    spi_read_burst(8'h5F, 3, burst);
    check("0x5F in a burst", burst[0], 32'h0);
    check("LOG entry after 0x5F in a burst", burst[1], {1'b1, 3'd0, 28'd4});
    check("LOG_STATUS after 0x5F and the entry", burst[2], 32'd60);
    spi_read(8'h61, value);
    check("LOG_STATUS alone", value, 32'd60);

    // The same burst with SCK high for 35 ns, at four phases of dec_clk
    sck_high = 35.0;
    for (int k = 0; k < 4; k++) begin
      #(2.7 * k);
      spi_read_burst(8'h60, 2, burst);
      check($sformatf("LOG entry in a burst, phase %0d", k), burst[0], {1'b1, 3'd0, 28'(5 + k)});
      check($sformatf("LOG_STATUS after the entry, phase %0d", k), burst[1], 32'(59 - k));
    end
    sck_high = 50.0;

    // MDIO, a read of PHY 1 register 2 on port A, then a write
    phy_bit = 0;
    spi_write(8'h07, {1'b1, 1'b1, 1'b0, 3'd0, 5'd1, 5'd2, 16'h0});
    #80000;
    spi_read(8'h07, value);
    check("MDIO read", value, {1'b0, 1'b1, 1'b0, 3'd0, 5'd1, 5'd2, 16'hBEEF});
    phy_bit = 0;
    spi_write(8'h07, {1'b1, 1'b0, 1'b0, 3'd0, 5'd3, 5'd4, 16'h1234});
    #80000;
    spi_read(8'h07, value);
    check("MDIO write done", value[31:16], {1'b0, 1'b0, 1'b0, 3'd0, 5'd3, 5'd4});
    check("MDIO write frame", phy_frame, {2'b01, 2'b01, 5'd3, 5'd4, 2'b10, 16'h1234});

    // IRQ_STATUS CLEAR AGAINST NEW EVENTS
    // An event in the cycle of the clearing write keeps its bit set, and so
    // does a log that still holds entries.
    @(posedge clk) #1 irq_event = 6'b00_0101;
    @(posedge clk) #1 irq_event = '0;
    spi_read(8'h04, value);
    check("IRQ_STATUS events", value, 32'h15);
    write_meeting(8'h04, 32'h05, 6'b00_0001, 0, '0);
    spi_read(8'h04, value);
    check("IRQ_STATUS event in the clearing cycle", value, 32'h11);
    write_meeting(8'h04, 32'h01, 6'b00_1000, 0, '0);
    spi_read(8'h04, value);
    check("IRQ_STATUS other event in the clearing cycle", value, 32'h18);
    spi_write(8'h04, 32'h08);
    spi_read(8'h04, value);
    check("IRQ_STATUS cleared", value, 32'h10);
    spi_write(8'h05, 32'h10);
    #1000;
    check("irq_n with the log bit enabled", 32'(irq_n), 32'd0);
    watch_irq = 1;
    spi_write(8'h04, 32'h3F);
    #1000;
    watch_irq = 0;
    check("irq_n rose while the log held entries", 32'(irq_rose), 32'd0);
    spi_read(8'h04, value);
    check("IRQ_STATUS log bit kept while the log holds entries", value, 32'h10);

    $display("reg_bus_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  initial begin
    #2_000_000;
    $fatal(1, "FAIL: time-out");
  end

endmodule
