// Random writes and reads on line_ram, checked each cycle against a word array.
module line_ram_tb;

  localparam int WIDTH  = 23;
  localparam int DEPTH  = 320;
  localparam int CYCLES = 20000;

  logic                     clk = 1'b0;
  logic                     wr_en;
  logic [$clog2(DEPTH)-1:0] wr_addr;
  logic [WIDTH-1:0]         wr_data;
  logic [$clog2(DEPTH)-1:0] rd_addr;
  logic [WIDTH-1:0]         rd_data;

  line_ram #(.WIDTH(WIDTH), .DEPTH(DEPTH)) dut (.*);

  always #5 clk = !clk;

  // REFERENCE
  // A read in the cycle of a write to the same word returns the old word.
  logic [WIDTH-1:0] words [DEPTH];
  logic [WIDTH-1:0] expected;
  logic             known [DEPTH];
  logic             expected_known;
  int               errors = 0;
  int               checked = 0;
  int               trace;
  logic [31:0]      state = 32'h1234_5678;

  // The stimulus comes from a xorshift of its own, because the DP16KD model
  // draws from the simulator's generator and would shift every later value.
  function automatic int unsigned draw(int unsigned limit);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state % limit;
  endfunction

  initial begin
    trace = $fopen("line_ram_trace.txt", "w");
    for (int i = 0; i < DEPTH; i++) known[i] = 1'b0;
    expected_known = 1'b0;
    wr_en = 1'b0;
    wr_addr = '0;
    wr_data = '0;
    rd_addr = '0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      // Fill the whole line first, then random traffic with reads close behind writes.
      if (cycle < DEPTH) begin
        wr_en   = 1'b1;
        wr_addr = cycle[$clog2(DEPTH)-1:0];
      end else begin
        wr_en   = draw(4) != 0;
        wr_addr = $clog2(DEPTH)'(draw(DEPTH));
      end
      wr_data = WIDTH'(draw(32'hFFFF_FFFF));
      rd_addr = draw(4) == 0 ? wr_addr : $clog2(DEPTH)'(draw(DEPTH));

      @(posedge clk);
      #1;
      // The word sampled at the previous edge is out after this one.
      if (expected_known) begin
        checked++;
        if (rd_data !== expected) begin
          errors++;
          if (errors <= 10) $display("MISMATCH cycle %0d: read %h, expected %h", cycle, rd_data, expected);
        end
      end
      $fdisplay(trace, "%0d %h %h %b %h", cycle, wr_addr, rd_addr, expected_known, expected_known ? rd_data : WIDTH'(0));
      expected       = words[rd_addr];
      expected_known = known[rd_addr];
      if (wr_en) begin
        words[wr_addr] = wr_data;
        known[wr_addr] = 1'b1;
      end
    end

    $fclose(trace);
    if (errors == 0 && checked > CYCLES / 2) $display("PASS line_ram: %0d reads checked", checked);
    else $display("FAIL line_ram: %0d of %0d reads wrong", errors, checked);
    $finish;
  end

endmodule
