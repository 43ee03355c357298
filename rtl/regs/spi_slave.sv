// SPI mode 0 register-bus slave, oversampled on dec_clk.
module spi_slave (
    input  logic        clk,
    input  logic        rst,

    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        spi_miso_enable,

    output logic [7:0]  reg_address,
    input  logic [31:0] reg_read_data,    // settles within two clocks of reg_address
    output logic        reg_read_strobe,  // word taken for shifting out
    output logic        reg_read_done,    // its last bit clocked by the master
    output logic        reg_write_strobe,
    output logic [7:0]  reg_write_address,
    output logic [31:0] reg_write_data
);

    localparam logic [7:0] CMD_WRITE = 8'h02;
    localparam logic [7:0] CMD_READ  = 8'h03;

    // PIN SYNCHRONIZERS
    // Two flops and no more, because every clock of delay here comes off the
    // MISO budget at 10 MHz.
    (* async_reg = "true" *) logic [1:0] sck_meta, cs_meta, mosi_meta;
    logic sck_last;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            sck_meta  <= '0;
            cs_meta   <= '1;
            mosi_meta <= '0;
            sck_last  <= 1'b0;
        end else begin
            sck_meta  <= {sck_meta[0], spi_sck};
            cs_meta   <= {cs_meta[0], spi_cs_n};
            mosi_meta <= {mosi_meta[0], spi_mosi};
            sck_last  <= sck_meta[1];
        end
    end

    wire sck_q  = sck_meta[1];
    wire cs_q   = cs_meta[1];
    wire mosi_q = mosi_meta[1];

    wire sck_rise = sck_q && !sck_last;
    wire sck_fall = !sck_q && sck_last;

    // TRANSFER STATE
    typedef enum logic [2:0] {IDLE, COMMAND, ADDRESS, DUMMY, READ, WRITE, IGNORE} phase_t;
    phase_t      phase;
    logic        armed;         // CS_N seen high since reset
    logic        is_read;
    logic        load_pending;  // next falling edge loads a new word
    logic [2:0]  bit_count;
    logic [1:0]  byte_count;
    logic [6:0]  shift_in;
    logic [31:0] shift_out;
    logic [23:0] write_word;

    wire [7:0] byte_in   = {shift_in, mosi_q};
    wire       byte_done = sck_rise && bit_count == 3'd7;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            phase             <= IDLE;
            armed             <= 1'b0;
            is_read           <= 1'b0;
            load_pending      <= 1'b0;
            bit_count         <= '0;
            byte_count        <= '0;
            shift_in          <= '0;
            shift_out         <= '0;
            write_word        <= '0;
            reg_address       <= '0;
            reg_read_strobe   <= 1'b0;
            reg_read_done     <= 1'b0;
            reg_write_strobe  <= 1'b0;
            reg_write_address <= '0;
            reg_write_data    <= '0;
            spi_miso          <= 1'b0;
        end else begin
            reg_read_strobe  <= 1'b0;
            reg_read_done    <= 1'b0;
            reg_write_strobe <= 1'b0;

            if (cs_q) begin
                armed        <= 1'b1;
                phase        <= IDLE;
                load_pending <= 1'b0;
                bit_count    <= '0;
                byte_count   <= '0;
            end else if (phase == IDLE) begin
                // A transfer already under way when the reset ended is ignored
                if (armed) phase <= COMMAND;
                else phase <= IGNORE;
            end else begin
                if (sck_rise) begin
                    shift_in  <= byte_in[6:0];
                    bit_count <= bit_count + 3'd1;
                end

                if (byte_done) begin
                    case (phase)
                        COMMAND: begin
                            is_read <= byte_in == CMD_READ;
                            if (byte_in == CMD_READ || byte_in == CMD_WRITE) phase <= ADDRESS;
                            else phase <= IGNORE;
                        end
                        ADDRESS: begin
                            reg_address <= byte_in;
                            if (is_read) phase <= DUMMY;
                            else phase <= WRITE;
                        end
                        DUMMY: begin
                            phase        <= READ;
                            load_pending <= 1'b1;
                        end
                        READ: begin
                            byte_count <= byte_count + 2'd1;
                            if (byte_count == 2'd3) begin
                                reg_read_done <= 1'b1;
                                reg_address   <= reg_address + 8'd1;
                                load_pending  <= 1'b1;
                            end
                        end
                        WRITE: begin
                            write_word <= {write_word[15:0], byte_in};
                            byte_count <= byte_count + 2'd1;
                            if (byte_count == 2'd3) begin
                                reg_write_strobe  <= 1'b1;
                                reg_write_address <= reg_address;
                                reg_write_data    <= {write_word, byte_in};
                                reg_address       <= reg_address + 8'd1;
                            end
                        end
                        default: ;
                    endcase
                end

                // MISO changes on the falling edge, so each bit is on the pin a
                // half period before the master samples it.
                if (sck_fall && phase == READ) begin
                    if (load_pending) begin
                        load_pending    <= 1'b0;
                        reg_read_strobe <= 1'b1;
                        spi_miso        <= reg_read_data[31];
                        shift_out       <= {reg_read_data[30:0], 1'b0};
                    end else begin
                        spi_miso  <= shift_out[31];
                        shift_out <= {shift_out[30:0], 1'b0};
                    end
                end
            end
        end
    end

    assign spi_miso_enable = !cs_q;

endmodule
