// Compares against constants on either side, for the synthesis mapping check.
module compare_probe (
  input  logic [3:0]  narrow,
  input  logic [5:0]  wide,
  output logic [15:0] narrow_left,
  output logic [15:0] narrow_right,
  output logic [35:0] wide_left,
  output logic [35:0] wide_right
);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      narrow_left[4 * c]      = 4'(c * 5) < narrow;
      narrow_left[4 * c + 1]  = 4'(c * 5) <= narrow;
      narrow_left[4 * c + 2]  = 4'(c * 5) > narrow;
      narrow_left[4 * c + 3]  = 4'(c * 5) >= narrow;
      narrow_right[4 * c]     = narrow < 4'(c * 5);
      narrow_right[4 * c + 1] = narrow <= 4'(c * 5);
      narrow_right[4 * c + 2] = narrow > 4'(c * 5);
      narrow_right[4 * c + 3] = narrow >= 4'(c * 5);
    end

    // The same form as the tile grid of frame_seq
    for (int t = 0; t < 36; t++) begin
      wide_left[t]  = 6'(t) < wide;
      wide_right[t] = wide > 6'(t);
    end
  end

endmodule
