#!/usr/bin/env python3

import json
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
INPUTS = {"TRELLIS_FF": ("CLK", "DI", "M", "CE", "LSR"), "TRELLIS_COMB": ("A", "B", "C", "D", "FCI"),
          "DCCA": ("CLKI",), "DP16KD": ("CLKA", "CLKB", "ADA0"), "MULT18X18D": ("A0", "CLK0")}
OUTPUTS = {"TRELLIS_FF": ("Q",), "TRELLIS_COMB": ("F", "FCO"), "DCCA": ("CLKO",), "TRELLIS_IO": ("O",),
           "DP16KD": ("DOA0",), "MULT18X18D": ("P0",)}


def cell(kind, connections, parameters=None, bel="X1/Y1/SLICEA.K0"):
    directions = {port: "input" for port in INPUTS.get(kind, ())}
    directions.update({port: "output" for port in OUTPUTS.get(kind, ())})
    return {"type": kind, "parameters": parameters or {}, "attributes": {"NEXTPNR_BEL": bel},
            "port_directions": directions, "connections": {port: [bit] for port, bit in connections.items()}}


def design(case):
    # Bits: 2 and 3 dec_clk before and after its buffer, 4 and 5 mem_clk,
    # 10 to 13 the carry path, 20 the RAM path, 30 the crossing.
    cells = {
        "dec_pin": cell("TRELLIS_IO", {"O": 2}),
        "$gbuf$dec_clk": cell("DCCA", {"CLKI": 2, "CLKO": 3}),
        "mem_pin": cell("TRELLIS_IO", {"O": 4}),
        "$gbuf$mem_clk": cell("DCCA", {"CLKI": 4, "CLKO": 5}),
        "u_a.q_TRELLIS_FF_Q": cell("TRELLIS_FF", {"CLK": 3, "Q": 10}),
        "u_b.x_LUT4_Z": cell("TRELLIS_COMB", {"A": 10, "F": 11}),
        "u_b.sum$CCU2_COMB0": cell("TRELLIS_COMB", {"A": 11, "FCO": 12}, {"MODE": "CCU2"}, "X1/Y1/SLICEB.K0"),
        "u_b.sum$CCU2_COMB1": cell("TRELLIS_COMB", {"FCI": 12, "F": 13}, {"MODE": "CCU2"}, "X1/Y1/SLICEB.K1"),
        "u_c.r_TRELLIS_FF_Q": cell("TRELLIS_FF", {"CLK": 3, "DI": 13}),
        "u_d.ram": cell("DP16KD", {"CLKA": 3, "CLKB": 3, "DOA0": 20},
                        {"REGMODE_A": "NOREG", "REGMODE_B": "NOREG", "DATA_WIDTH_A": "10010"}),
        "u_e.s_TRELLIS_FF_Q": cell("TRELLIS_FF", {"CLK": 3, "M": 20}),
        "u_f.m_TRELLIS_FF_Q": cell("TRELLIS_FF", {"CLK": 5, "Q": 30}),
        "u_g.k_TRELLIS_FF_Q": cell("TRELLIS_FF", {"CLK": 3, "DI": 30}),
    }
    delays = [("$gbuf$dec_clk", name, "CLK", 0.0) for name in
              ("u_a.q_TRELLIS_FF_Q", "u_c.r_TRELLIS_FF_Q", "u_e.s_TRELLIS_FF_Q", "u_g.k_TRELLIS_FF_Q")]
    delays += [("$gbuf$dec_clk", "u_d.ram", "CLKA", 0.0), ("$gbuf$dec_clk", "u_d.ram", "CLKB", 0.0),
               ("$gbuf$mem_clk", "u_f.m_TRELLIS_FF_Q", "CLK", 0.0),
               ("dec_pin", "$gbuf$dec_clk", "CLKI", 0.0), ("mem_pin", "$gbuf$mem_clk", "CLKI", 0.0),
               ("u_a.q_TRELLIS_FF_Q", "u_b.x_LUT4_Z", "A", 0.5),
               ("u_b.x_LUT4_Z", "u_b.sum$CCU2_COMB0", "A", 0.3),
               ("u_b.sum$CCU2_COMB0", "u_b.sum$CCU2_COMB1", "FCI", 0.0),
               ("u_b.sum$CCU2_COMB1", "u_c.r_TRELLIS_FF_Q", "DI", 0.4),
               ("u_d.ram", "u_e.s_TRELLIS_FF_Q", "M", 1.0),
               ("u_f.m_TRELLIS_FF_Q", "u_g.k_TRELLIS_FF_Q", "DI", 2.0)]
    if case == "unknown-cell":
        cells["u_h.product"] = cell("MULT18X18D", {"A0": 10})
    if case == "unknown-arc":
        cells["u_b.sum$CCU2_COMB0"]["connections"]["C"] = [10]
        delays.append(("u_a.q_TRELLIS_FF_Q", "u_b.sum$CCU2_COMB0", "C", 0.2))
    if case == "missing-delay":
        delays = [row for row in delays if row[1:3] != ("u_b.sum$CCU2_COMB0", "A")]
    netlist = {"modules": {"top": {"cells": cells, "netnames": {
        "dec_clk": {"bits": [2]}, "$glbnet$dec_clk": {"bits": [3]},
        "mem_clk": {"bits": [4]}, "$glbnet$mem_clk": {"bits": [5]}}}}}
    lines = "".join(f"{a}\t{b}\t{port}\t{value:.3f}\n" for a, b, port, value in delays)
    return netlist, lines


# The RAM path is 4.099 + 1.0 = 5.099 ns and the carry path
# 0.395 + 0.5 + 0.18 + 0.3 + 0.355 + 0.293 + 0.4 = 2.423 ns.
def log(total):
    return ("Info: Critical path report for clock '$glbnet$dec_clk' (posedge -> posedge):\n"
            "Info:       type curr  total name\n"
            "Info:   clk-to-q  4.10  4.10 Source u_d.ram.DOA0\n"
            f"Info:    routing  1.00  {total:.2f} Net ram_data (1,1) -> (1,2)\n"
            f"Info:      setup  0.00  {total:.2f} Source u_e.s_TRELLIS_FF_Q.M\n"
            "Info: 0.00 ns logic, 1.00 ns routing\n")


def main():
    cases = [
        ("timed", "dec_clk=93.75,mem_clk=150", 5.10, 0,
         ["dec_clk: 0 of 2 endpoints fail", "5.567   5.099  u_d.ram > u_e.s_TRELLIS_FF_Q.M",
          "8.243   2.423  u_a.q_TRELLIS_FF_Q > u_b > u_c.r_TRELLIS_FF_Q.DI", "1  mem_clk -> dec_clk",
          "dec_clk             5.100      5.099     -0.02%"]),
        ("failing", "dec_clk=250,mem_clk=150", 5.10, 0,
         ["dec_clk: 1 of 2 endpoints fail at 250 MHz", "-1.099  u_e"]),
        ("mismatch", "dec_clk=93.75,mem_clk=150", 5.40, 1, ["MISMATCH"]),
        ("unknown-cell", "dec_clk=93.75,mem_clk=150", 5.10, 2, ["cell type MULT18X18D has no timing model"]),
        ("unknown-arc", "dec_clk=93.75,mem_clk=150", 5.10, 2, ["has no figure for arc K0 C->FCO"]),
        ("missing-delay", "dec_clk=93.75,mem_clk=150", 5.10, 2, ["no routed delay from u_b.x_LUT4_Z"]),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, targets, total, expected, texts in cases:
            netlist, delays = design(name)
            paths = [os.path.join(folder, f"{name}_{kind}") for kind in ("routed.json", "delays.tsv", "pnr.log")]
            json.dump(netlist, open(paths[0], "w"))
            open(paths[1], "w").write(delays)
            open(paths[2], "w").write(log(total))
            result = subprocess.run([sys.executable, os.path.join(HERE, "path_report.py"), paths[0], paths[1],
                                     "--targets", targets, "--log", paths[2]], capture_output=True, text=True)
            output = result.stdout + result.stderr
            good = result.returncode == expected and all(text in output for text in texts)
            failures += not good
            print(f"path_report_test: {name:14s} exit {result.returncode}, {'as expected' if good else 'WRONG'}")
            if not good:
                print(output)
    print(f"path_report_test: {len(cases) - failures} of {len(cases)} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
