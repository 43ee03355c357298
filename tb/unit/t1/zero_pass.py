#!/usr/bin/env python3
import sys

# Records without a pass, which the model's vector files never contain. The
# cycle count follows the cycle rules: setup 40, end cycle 1, then the readout
# of size * size / 2 words plus 5.
with open(sys.argv[1], "w") as out:
    for case, (band, size) in enumerate([(0, 32), (1, 32), (2, 64), (3, 64)]):
        cycles = 40 + 1 + size * size // 2 + 5
        out.write(f"case {case}\nblock {band} {size} 10 9 0\nlengths\nerased\nbytes 0\nparity 0\nstatus\n")
        out.write(f"result 0 0 {cycles}\ncoefficients\n")
        for _ in range(size):
            out.write(" ".join(["0"] * size) + "\n")
        out.write("end\n")
