// Register file behind the SPI slave, with the error log, MDIO and interrupt.
module reg_bus #(
    parameter logic [31:0] DESIGN_ID = 32'h4A32_0001
) (
    input  logic               clk,
    input  logic               rst,

    // SPI
    input  logic               spi_sck,
    input  logic               spi_cs_n,
    input  logic               spi_mosi,
    output logic               spi_miso,
    output logic               spi_miso_enable,
    output logic               irq_n,

    // CONFIGURATION
    output logic [1:0]         port_enable,
    output logic               video_enable,
    output logic               status_enable,
    output logic [4:0]         soft_reset,       // one-clock pulses: rx_a, rx_b, mem, pix, tx
    output logic [1:0]         phy_reset,
    output logic [1:0][47:0]   rx_mac,
    output logic [1:0][31:0]   rx_ip,
    output logic [1:0][15:0]   rx_udp_port,
    output logic [47:0]        head_mac,
    output logic [31:0]        head_ip,
    output logic [15:0]        head_udp_port,
    output logic [15:0]        vid_htotal,
    output logic [11:0]        vid_vblank,

    // STATUS
    input  logic [17:0]        status,           // bits of the STATUS register
    input  logic [1:0][30:0]   link_drops,       // 0x16, 0x26
    input  logic [30:0]        parity_count,     // 0x34
    input  logic [3:0][30:0]   decoder_counts,   // 0x44 to 0x47
    input  logic               mirror_write,
    output logic               mirror_ready,
    input  logic [5:0]         mirror_address,   // register address bits 5:0
    input  logic [30:0]        mirror_value,
    input  logic [63:0]        mirror_stale,     // by register address bits 5:0
    input  logic [5:0]         irq_event,        // one-clock pulses, IRQ_STATUS bits
    input  logic [3:0]         led_default,

    // ERROR LOG
    input  logic               log_valid,
    input  logic [27:0]        log_entry,        // unit, code, frame

    // BOARD
    output logic [3:0]         led,
    output logic               flash_cs_n,
    output logic               flash_mosi,
    output logic               flash_clk,
    input  logic               flash_miso,
    output logic [1:0]         mdc,
    output logic [1:0]         mdio_out,
    output logic [1:0]         mdio_oe,
    input  logic [1:0]         mdio_in
);

    // SPI SLAVE
    logic [7:0]  address;
    logic [31:0] read_data;
    logic        read_strobe;
    logic        read_done;
    logic        write_strobe;
    logic [7:0]  write_address;
    logic [31:0] write_data;

    spi_slave spi (
        .clk, .rst,
        .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_enable,
        .reg_address(address), .reg_read_data(read_data), .reg_read_strobe(read_strobe),
        .reg_read_done(read_done),
        .reg_write_strobe(write_strobe), .reg_write_address(write_address),
        .reg_write_data(write_data)
    );

    // ERROR LOG
    localparam int LOG_DEPTH = 64;
    logic [5:0]  log_write, log_read;
    logic [6:0]  log_count;
    logic        log_overflow;
    logic        shown_entry;   // the word the SPI slave took held a log entry
    logic        entry_out;     // the word being shifted out holds a log entry
    wire         log_pop = read_done && entry_out;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            log_write <= '0;
            log_read <= '0;
            log_count <= '0;
            log_overflow <= 1'b0;
            entry_out <= 1'b0;
        end else begin
            // Remove an entry only after its last bit has gone out, because
            // the slave also takes the word after the last one of a burst,
            // and the master can stop before clocking any bit of it.
            if (read_strobe)
                entry_out <= address == 8'h60 && shown_entry;

            if (log_valid && log_count == 7'(LOG_DEPTH))
                log_overflow <= 1'b1;
            else if (write_strobe && write_address == 8'h61 && write_data[16])
                log_overflow <= 1'b0;
            if (log_valid && log_count != 7'(LOG_DEPTH))
                log_write <= log_write + 6'd1;
            if (log_pop)
                log_read <= log_read + 6'd1;
            log_count <= log_count + 7'(log_valid && log_count != 7'(LOG_DEPTH)) - 7'(log_pop);
        end
    end

    // MDIO
    logic        mdio_start;
    logic [30:0] mdio_command;
    logic        mdio_busy;
    logic [15:0] mdio_read_data;

    mdio_master mdio (
        .clk, .rst,
        .start(mdio_start), .read(mdio_command[30]), .port(mdio_command[29]),
        .phy_address(mdio_command[25:21]), .register_address(mdio_command[20:16]),
        .write_data(mdio_command[15:0]), .busy(mdio_busy), .read_data(mdio_read_data),
        .mdc, .mdio_out, .mdio_oe, .mdio_in
    );

    // WRITABLE REGISTERS
    logic [31:0] control;
    logic [5:0]  irq_status, irq_mask;
    logic [1:0]  phy_control;
    logic [8:0]  led_control;
    logic [2:0]  flash_control;
    logic [5:0]  irq_clear;

    // A new event wins over the write that clears its bit
    assign irq_clear = write_strobe && write_address == 8'h04 ? write_data[5:0] : '0;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            control       <= 32'h0001_0007;
            soft_reset    <= '0;
            irq_status    <= '0;
            irq_mask      <= '0;
            phy_control   <= '0;
            mdio_start    <= 1'b0;
            mdio_command  <= '0;
            led_control   <= '0;
            flash_control <= 3'b001;
            rx_mac        <= {48'h024A_3200_000B, 48'h024A_3200_000A};
            rx_ip         <= {32'hA9FE_4B0A, 32'hA9FE_4A0A};
            rx_udp_port   <= {16'h4A32, 16'h4A32};
            head_mac      <= 48'h024A_3200_0001;
            head_ip       <= 32'hA9FE_4A01;
            head_udp_port <= 16'h4A33;
            vid_htotal    <= 16'd1600;
            vid_vblank    <= 12'd23;
        end else begin
            soft_reset <= '0;
            mdio_start <= 1'b0;
            irq_status <= (irq_status & ~irq_clear) | irq_event | {1'b0, log_count != 0, 4'd0};

            if (write_strobe) begin
                case (write_address)
                    8'h01: control <= write_data & 32'h0001_0007;
                    8'h02: soft_reset <= write_data[4:0];
                    8'h05: irq_mask <= write_data[5:0];
                    8'h06: phy_control <= write_data[1:0];
                    8'h07: if (!mdio_busy) begin
                        mdio_command <= write_data[30:0];
                        mdio_start <= write_data[31];
                    end
                    8'h08: led_control <= write_data[8:0];
                    8'h09: flash_control <= write_data[2:0];
                    8'h18: rx_mac[0][47:32] <= write_data[15:0];
                    8'h19: rx_mac[0][31:0] <= write_data;
                    8'h1A: rx_ip[0] <= write_data;
                    8'h1B: rx_udp_port[0] <= write_data[15:0];
                    8'h28: rx_mac[1][47:32] <= write_data[15:0];
                    8'h29: rx_mac[1][31:0] <= write_data;
                    8'h2A: rx_ip[1] <= write_data;
                    8'h2B: rx_udp_port[1] <= write_data[15:0];
                    8'h50: vid_htotal <= write_data[15:0];
                    8'h51: vid_vblank <= write_data[11:0];
                    8'h70: head_mac[47:32] <= write_data[15:0];
                    8'h71: head_mac[31:0] <= write_data;
                    8'h72: head_ip <= write_data;
                    8'h73: head_udp_port <= write_data[15:0];
                    default: ;
                endcase
            end
        end
    end

    assign port_enable   = control[1:0];
    assign video_enable  = control[2];
    assign status_enable = control[16];
    assign phy_reset     = phy_control;
    assign flash_cs_n    = flash_control[0];
    assign flash_mosi    = flash_control[1];
    assign flash_clk     = flash_control[2];
    assign led           = led_control[8] ? led_control[3:0] : led_default;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            irq_n <= 1'b1;
        else
            irq_n <= !(|(irq_status & irq_mask));
    end

    // WORD RAM
    // Block RAM holds the mirror words at 0 to 63, addressed by the low six
    // bits of the register address, and the error log at 64 to 127. The log
    // has the write port first, because its source cannot wait. The word is
    // kept in two RAMs of 16 and 15 bits, so that each maps to one DP16KD in
    // its 18-bit mode.
    localparam logic [63:0] MIRROR_WORDS = 64'h00EF_003F_003F_030F;

    (* ram_style = "block" *) logic [15:0] ram_low  [128];
    (* ram_style = "block" *) logic [14:0] ram_high [128];
    logic        log_store;
    logic        mirror_take;
    logic [6:0]  ram_write_address;
    logic [30:0] ram_write_data;
    logic [6:0]  ram_read_address;
    logic [30:0] ram_q;

    assign log_store         = log_valid && log_count != 7'(LOG_DEPTH);
    assign mirror_ready      = !log_valid;
    assign mirror_take       = mirror_write && mirror_ready;
    assign ram_write_address = log_store ? {1'b1, log_write} : {1'b0, mirror_address};
    assign ram_write_data    = log_store ? {3'd0, log_entry} : mirror_value;
    assign ram_read_address  = address == 8'h60 ? {1'b1, log_read} : {1'b0, address[5:0]};

    always_ff @(posedge clk) begin
        if (log_store || mirror_take) begin
            ram_low[ram_write_address]  <= ram_write_data[15:0];
            ram_high[ram_write_address] <= ram_write_data[30:16];
        end
        ram_q <= {ram_high[ram_read_address], ram_low[ram_read_address]};
    end

    // A mirror word reads STALE until it is written, and again whenever its
    // source reports STALE.
    logic [63:0] mirror_fresh;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            mirror_fresh <= '0;
        end else begin
            for (int i = 0; i < 64; i++) begin
                if (!MIRROR_WORDS[i])
                    mirror_fresh[i] <= 1'b0;
                else if (mirror_take && mirror_address == 6'(i))
                    mirror_fresh[i] <= 1'b1;
                else if (mirror_stale[i])
                    mirror_fresh[i] <= 1'b0;
            end
        end
    end

    // READ MUX
    // The read takes two registered stages, the SPI slave allows exactly
    // two. Local words and the RAM are read in the first, and the RAM word
    // is formatted in the second. ERROR_LOG_COUNT leaves out an entry that
    // is being removed, because a burst takes 0x61 as soon after the last
    // bit of 0x60 as after any other word.
    logic [31:0] local_word;
    logic [31:0] local_q;
    logic        mirror_hit_q;
    logic        mirror_fresh_q;
    logic        log_hit_q;

    always_comb begin
        local_word = '0;
        case (address)
            8'h00: local_word = DESIGN_ID;
            8'h01: local_word = control;
            8'h03: local_word = {14'd0, status};
            8'h04: local_word = {26'd0, irq_status};
            8'h05: local_word = {26'd0, irq_mask};
            8'h06: local_word = {30'd0, phy_control};
            8'h07: local_word = {mdio_busy, mdio_command[30:16], mdio_busy ? mdio_command[15:0] : mdio_read_data};
            8'h08: local_word = {23'd0, led_control};
            8'h09: local_word = {23'd0, flash_miso, 5'd0, flash_control};
            8'h16: local_word = {1'b0, link_drops[0]};
            8'h18: local_word = {16'd0, rx_mac[0][47:32]};
            8'h19: local_word = rx_mac[0][31:0];
            8'h1A: local_word = rx_ip[0];
            8'h1B: local_word = {16'd0, rx_udp_port[0]};
            8'h26: local_word = {1'b0, link_drops[1]};
            8'h28: local_word = {16'd0, rx_mac[1][47:32]};
            8'h29: local_word = rx_mac[1][31:0];
            8'h2A: local_word = rx_ip[1];
            8'h2B: local_word = {16'd0, rx_udp_port[1]};
            8'h34: local_word = {1'b0, parity_count};
            8'h44: local_word = {1'b0, decoder_counts[0]};
            8'h45: local_word = {1'b0, decoder_counts[1]};
            8'h46: local_word = {1'b0, decoder_counts[2]};
            8'h47: local_word = {1'b0, decoder_counts[3]};
            8'h50: local_word = {16'd0, vid_htotal};
            8'h51: local_word = {20'd0, vid_vblank};
            8'h61: local_word = {15'd0, log_overflow, 9'd0, log_count - 7'(log_pop)};
            8'h70: local_word = {16'd0, head_mac[47:32]};
            8'h71: local_word = head_mac[31:0];
            8'h72: local_word = head_ip;
            8'h73: local_word = {16'd0, head_udp_port};
            default: ;
        endcase
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            local_q        <= '0;
            mirror_hit_q   <= 1'b0;
            mirror_fresh_q <= 1'b0;
            log_hit_q      <= 1'b0;
            read_data      <= '0;
            shown_entry    <= 1'b0;
        end else begin
            local_q        <= local_word;
            mirror_hit_q   <= address >= 8'h10 && address < 8'h50 && MIRROR_WORDS[address[5:0]];
            mirror_fresh_q <= mirror_fresh[address[5:0]];
            log_hit_q      <= address == 8'h60 && log_count != 0;
            if (mirror_hit_q)
                read_data <= mirror_fresh_q ? {1'b0, ram_q} : 32'h8000_0000;
            else if (log_hit_q)
                read_data <= {1'b1, 3'd0, ram_q[27:0]};
            else
                read_data <= local_q;
            shown_entry    <= read_data[31];
        end
    end

endmodule
