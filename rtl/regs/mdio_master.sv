// Clause 22 MDIO master for the two PHYs, MDC at dec_clk / 48.
module mdio_master (
    input  logic        clk,
    input  logic        rst,

    input  logic        start,
    input  logic        read,
    input  logic        port,          // 0 PHY A, 1 PHY B
    input  logic [4:0]  phy_address,
    input  logic [4:0]  register_address,
    input  logic [15:0] write_data,
    output logic        busy,
    output logic [15:0] read_data,

    output logic [1:0]  mdc,
    output logic [1:0]  mdio_out,
    output logic [1:0]  mdio_oe,
    input  logic [1:0]  mdio_in
);

    localparam int HALF_PERIOD = 24;
    localparam int FRAME_BITS = 64;       // 32 preamble bits and the 32-bit frame

    logic [$clog2(HALF_PERIOD)-1:0] divider;
    logic        phase_high;
    logic [6:0]  bit_index;
    logic [63:0] frame;
    logic        is_read;
    logic        selected;
    (* async_reg = "true" *) logic [1:0] mdio_meta;

    wire tick = divider == '0;
    // the PHY drives the turnaround's second bit and the data of a read
    wire drive = !(is_read && bit_index >= 7'd46);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            divider    <= '0;
            phase_high <= 1'b0;
            bit_index  <= '0;
            frame      <= '0;
            is_read    <= 1'b0;
            selected   <= 1'b0;
            busy       <= 1'b0;
            read_data  <= '0;
            mdio_meta  <= '0;
        end else begin
            mdio_meta <= {mdio_meta[0], mdio_in[selected]};
            if (!busy) begin
                if (start) begin
                    busy       <= 1'b1;
                    is_read    <= read;
                    selected   <= port;
                    frame      <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy_address, register_address,
                                   read ? 2'b11 : 2'b10, read ? 16'hFFFF : write_data};
                    bit_index  <= '0;
                    divider    <= 5'(HALF_PERIOD - 1);
                    phase_high <= 1'b0;
                end
            end else begin
                divider <= tick ? 5'(HALF_PERIOD - 1) : divider - 1'b1;
                if (tick) begin
                    phase_high <= !phase_high;
                    if (phase_high) begin
                        // falling MDC: next bit out
                        frame <= {frame[62:0], 1'b1};
                        bit_index <= bit_index + 7'd1;
                        if (bit_index == 7'(FRAME_BITS - 1))
                            busy <= 1'b0;
                    end else if (is_read && bit_index >= 7'd48) begin
                        // the PHY's data is steady ahead of the rising MDC
                        read_data <= {read_data[14:0], mdio_meta[1]};
                    end
                end
            end
        end
    end

    always_comb begin
        mdc      = '0;
        mdio_out = '1;
        mdio_oe  = '0;
        mdc[selected]      = busy && phase_high;
        mdio_out[selected] = frame[63];
        mdio_oe[selected]  = busy && drive;
    end

endmodule
