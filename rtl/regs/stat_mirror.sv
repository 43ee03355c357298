// Copies a domain's counters into dec_clk one at a time through a handshake.
module stat_mirror #(
    parameter int COUNT = 8,
    parameter int STALE_CLOCKS = 4096,  // dec_clk cycles without an update
    localparam int INDEX_BITS = COUNT > 1 ? $clog2(COUNT) : 1
) (
    input  logic                        source_clk,
    input  logic                        source_rst,
    output logic [INDEX_BITS-1:0]       source_index,
    output logic [COUNT-1:0]            source_select,    // one-hot copy of source_index
    input  logic [30:0]                 source_value,     // the counter at source_index
    input  logic                        source_busy,      // source_value not ready this cycle

    input  logic                        clk,
    input  logic                        rst,
    input  logic                        source_in_reset,  // synchronized to clk
    output logic                        word_valid,
    input  logic                        word_ready,
    output logic [INDEX_BITS-1:0]       word_index,
    output logic [30:0]                 word_value,
    output logic                        stale             // every word of this mirror reads STALE
);

    // SOURCE SIDE
    logic [INDEX_BITS-1:0] held_index;
    logic [30:0]           held_value;
    logic                  request;
    logic                  acknowledge;
    (* async_reg = "true" *) logic [1:0] ack_meta;

    always_ff @(posedge source_clk or posedge source_rst) begin
        if (source_rst) begin
            source_index  <= '0;
            source_select <= COUNT'(1);
            held_index    <= '0;
            held_value    <= '0;
            request       <= 1'b0;
            ack_meta      <= '0;
        end else begin
            ack_meta <= {ack_meta[0], acknowledge};
            if (ack_meta[1] == request && !source_busy) begin
                held_index    <= source_index;
                held_value    <= source_value;
                request       <= !request;
                source_index  <= source_index == INDEX_BITS'(COUNT - 1) ? '0 : source_index + 1'b1;
                source_select <= {source_select[COUNT-2:0], source_select[COUNT-1]};
            end
        end
    end

    // DEC_CLK SIDE
    // held_index and held_value are steady from the request toggle until the
    // acknowledge returns, so they are sampled here without synchronizers.
    // A request met during the source reset is acknowledged without a write.
    (* async_reg = "true" *) logic [1:0] request_meta;
    logic [$clog2(STALE_CLOCKS+1)-1:0] quiet;
    logic pending;
    logic take;
    logic stale_held;

    // The held word is first taken into registers of this clock, so the
    // crossing is one routed net from register to register and the word
    // then feeds the register bus from local flip-flops.
    logic                  captured;
    logic [INDEX_BITS-1:0] captured_index;
    logic [30:0]           captured_value;

    assign pending    = request_meta[1] != acknowledge;
    assign word_valid = pending && captured && !source_in_reset;
    assign take       = pending && (source_in_reset || (captured && word_ready));
    assign word_index = captured_index;
    assign word_value = captured_value;
    assign stale      = stale_held || source_in_reset;

    always_ff @(posedge clk) begin
        if (pending && !captured) begin
            captured_index <= held_index;
            captured_value <= held_value;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)          captured <= 1'b0;
        else if (take)    captured <= 1'b0;
        else if (pending) captured <= 1'b1;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            request_meta <= '0;
            acknowledge  <= 1'b0;
            quiet        <= '0;
            stale_held   <= 1'b1;
        end else begin
            request_meta <= {request_meta[0], request};
            if (take) begin
                acknowledge <= request_meta[1];
                quiet <= '0;
                stale_held <= 1'b0;
            end else if (quiet != STALE_CLOCKS[$bits(quiet)-1:0]) begin
                quiet <= quiet + 1'b1;
            end else begin
                stale_held <= 1'b1;
            end
            if (source_in_reset)
                stale_held <= 1'b1;
        end
    end

endmodule
