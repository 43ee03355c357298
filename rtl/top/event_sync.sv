// Error events of one clock domain carried into the register bus domain.
module event_sync #(
  parameter int SOURCES = 1
) (
  input  logic                    src_clk,
  input  logic                    src_rst_n,
  input  logic [SOURCES-1:0]      src_valid,
  input  logic [SOURCES-1:0][27:0] src_entry,   // unit, code, frame

  input  logic                    dst_clk,
  input  logic                    dst_rst_n,
  output logic                    dst_valid,
  output logic [27:0]             dst_entry,
  output logic                    dst_lost       // events were dropped before this one
);

  logic        ready;
  logic        chosen_valid;
  logic [27:0] chosen_entry;
  logic        lost;
  logic        dropped;
  logic [28:0] dst_data;

  // LOWEST SOURCE FIRST
  always_comb begin
    chosen_valid = 1'b0;
    chosen_entry = '0;
    dropped      = 1'b0;
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (src_valid[s]) begin
        dropped      = chosen_valid;
        chosen_valid = 1'b1;
        chosen_entry = src_entry[s];
      end
    end
  end

  // Events that meet a busy handshake, or another event in the same cycle,
  // are dropped, and the next event that gets through carries the flag.
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n)
      lost <= 1'b0;
    else if (chosen_valid && ready)
      lost <= 1'b0;
    else if (chosen_valid)
      lost <= 1'b1;
  end

  handshake_sync #(.WIDTH(29)) u_handshake (
    .src_clk, .src_rst_n, .src_valid(chosen_valid), .src_ready(ready),
    .src_data({lost | dropped, chosen_entry}),
    .dst_clk, .dst_rst_n, .dst_valid, .dst_data
  );

  assign dst_lost  = dst_data[28];
  assign dst_entry = dst_data[27:0];

endmodule
