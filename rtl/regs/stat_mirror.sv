// Copies a domain's counters into dec_clk one at a time through a handshake.
module stat_mirror #(
    parameter int COUNT = 8,
    parameter int STALE_CLOCKS = 4096   // dec_clk cycles without an update
) (
    input  logic                        source_clk,
    input  logic                        source_rst,
    input  logic [COUNT-1:0][30:0]      source_values,

    input  logic                        clk,
    input  logic                        rst,
    input  logic                        source_in_reset,  // synchronized to clk
    output logic [COUNT-1:0][31:0]      mirror             // bit 31 STALE
);

    localparam int INDEX_BITS = COUNT > 1 ? $clog2(COUNT) : 1;

    // SOURCE SIDE
    logic [INDEX_BITS-1:0] source_index;
    logic [INDEX_BITS-1:0] held_index;
    logic [30:0]           held_value;
    logic                  request;
    logic                  acknowledge;
    (* async_reg = "true" *) logic [1:0] ack_meta;

    always_ff @(posedge source_clk or posedge source_rst) begin
        if (source_rst) begin
            source_index <= '0;
            held_index   <= '0;
            held_value   <= '0;
            request      <= 1'b0;
            ack_meta     <= '0;
        end else begin
            ack_meta <= {ack_meta[0], acknowledge};
            if (ack_meta[1] == request) begin
                held_index   <= source_index;
                held_value   <= source_values[source_index];
                request      <= !request;
                source_index <= source_index == INDEX_BITS'(COUNT - 1) ? '0 : source_index + 1'b1;
            end
        end
    end

    // DEC_CLK SIDE
    // held_index and held_value are steady from the request toggle until the
    // acknowledge returns, so they are sampled here without synchronizers.
    (* async_reg = "true" *) logic [1:0] request_meta;
    logic [$clog2(STALE_CLOCKS+1)-1:0] quiet;
    logic stale;
    logic update;

    assign update = request_meta[1] != acknowledge;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            request_meta <= '0;
            acknowledge  <= 1'b0;
            quiet        <= '0;
            stale        <= 1'b1;
        end else begin
            request_meta <= {request_meta[0], request};
            if (update) begin
                acknowledge <= request_meta[1];
                quiet <= '0;
                stale <= 1'b0;
            end else if (quiet != STALE_CLOCKS[$bits(quiet)-1:0]) begin
                quiet <= quiet + 1'b1;
            end else begin
                stale <= 1'b1;
            end
            if (source_in_reset)
                stale <= 1'b1;
        end
    end

    // MIRROR WORDS
    // The words have no asynchronous reset, so the STALE load maps onto the
    // flip-flops' own synchronous set and clear instead of a LUT per bit. The
    // stale flag is held during reset, so every word reads STALE one clock
    // after reset asserts. A word stays STALE after a quiet spell or a source
    // reset until its own next update arrives.
    always_ff @(posedge clk) begin
        for (int i = 0; i < COUNT; i++) begin
            if (update && !source_in_reset && held_index == INDEX_BITS'(i))
                mirror[i] <= {1'b0, held_value};
            else if (stale || source_in_reset)
                mirror[i] <= 32'h8000_0000;
        end
    end

endmodule
