// Small single-clock FIFO in distributed RAM with the head word always visible.
module idwt_fifo #(
  parameter  int WIDTH = 36,
  parameter  int DEPTH = 16,
  localparam int AW    = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full,
  output logic [AW:0]      count
);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [AW:0]      wr_ptr;
  logic [AW:0]      rd_ptr;

  // The caller never pushes when full or pops when empty.
  always_ff @(posedge clk) begin
    if (push) storage[wr_ptr[AW-1:0]] <= push_data;
  end

  // The flags are registers, from comparisons prepared a cycle ahead,
  // because pop decisions fan out widely in the callers.
  logic empty_q;
  logic full_q;
  logic same_now;
  logic same_after_pop;
  logic full_after_push;

  assign same_now       = wr_ptr == rd_ptr;
  assign same_after_pop = wr_ptr == rd_ptr + 1'b1;
  assign full_after_push = wr_ptr + 1'b1 == {~rd_ptr[AW], rd_ptr[AW-1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr  <= '0;
      rd_ptr  <= '0;
      empty_q <= 1'b1;
      full_q  <= 1'b0;
    end else begin
      if (push) wr_ptr <= wr_ptr + 1'b1;
      if (pop)  rd_ptr <= rd_ptr + 1'b1;
      case ({push, pop})
        2'b10:   empty_q <= 1'b0;
        2'b01:   empty_q <= same_after_pop;
        default: empty_q <= same_now;
      endcase
      case ({push, pop})
        2'b10:   full_q <= full_after_push;
        2'b01:   full_q <= 1'b0;
        default: ;
      endcase
    end
  end

  assign head  = storage[rd_ptr[AW-1:0]];
  assign count = wr_ptr - rd_ptr;
  assign empty = empty_q;
  assign full  = full_q;

endmodule
