// Plain LUT4 for the SAT check, which cannot read the library model's specify block.
module LUT4 (input A, B, C, D, output Z);
  parameter [15:0] INIT = 16'h0000;
  assign Z = INIT[{D, C, B, A}];
endmodule
