#!/usr/bin/env python3

import json
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
REPORT = {"critical_paths": [{"from": "posedge dec_clk", "to": "posedge dec_clk", "path": [
    {"type": "clk-to-q", "delay": 0.4}, {"type": "logic", "delay": 0.35}, {"type": "setup", "delay": 0.3}]}]}
PORTS = {"TRELLIS_FF": {"CLK": "input", "DI": "input", "Q": "output"},
         "LUT4": {"A": "input", "B": "input", "Z": "output"}}


def flop(clock, d, q):
    return {"type": "TRELLIS_FF", "port_directions": PORTS["TRELLIS_FF"], "parameters": {},
            "connections": {"CLK": [clock], "DI": [d], "Q": [q]}}


def scope(source):
    return {"type": "$scopeinfo", "parameters": {"TYPE": "module"}, "port_directions": {},
            "connections": {}, "attributes": {"module_src": source + ":2.8"}}


def design(case):
    # Bits: 2 dec_clk, 3 mem_clk, 10 and 11 gray bits in dec_clk, 12 a LUT output.
    cells = {
        "fifo": scope("rtl/lib/async_fifo.sv"),
        "fifo.g_gray_sync[0].u_sync": scope("rtl/lib/sync_bit.sv"),
        "fifo.g_gray_sync[1].u_sync": scope("rtl/lib/sync_bit.sv"),
        "fifo.gray_TRELLIS_FF_Q": flop(2, 20, 10),
        "fifo.gray_TRELLIS_FF_Q_1": flop(2, 21, 11),
        "fifo.g_gray_sync[0].u_sync.chain_TRELLIS_FF_Q": flop(3, 10, 30),
        "fifo.g_gray_sync[1].u_sync.chain_TRELLIS_FF_Q": flop(3, 11, 31),
    }
    delays = [("fifo.gray_TRELLIS_FF_Q", "fifo.g_gray_sync[0].u_sync.chain_TRELLIS_FF_Q", "DI", 1.2),
              ("fifo.gray_TRELLIS_FF_Q_1", "fifo.g_gray_sync[1].u_sync.chain_TRELLIS_FF_Q", "DI", 1.5)]
    if case == "over":
        delays[1] = delays[1][:3] + (11.0,)
    if case == "unsynchronized":
        cells["plain.capture_TRELLIS_FF_Q"] = flop(3, 10, 32)
        delays.append(("fifo.gray_TRELLIS_FF_Q", "plain.capture_TRELLIS_FF_Q", "DI", 1.0))
    if case == "logic":
        cells["link"] = scope("rtl/lib/sync_bit.sv")
        cells["both_LUT4_Z"] = {"type": "LUT4", "port_directions": PORTS["LUT4"],
                                "connections": {"A": [10], "B": [11], "Z": [12]}}
        cells["link.chain_TRELLIS_FF_Q"] = flop(3, 12, 33)
        delays += [("fifo.gray_TRELLIS_FF_Q", "both_LUT4_Z", "A", 0.5),
                   ("fifo.gray_TRELLIS_FF_Q_1", "both_LUT4_Z", "B", 0.5),
                   ("both_LUT4_Z", "link.chain_TRELLIS_FF_Q", "DI", 0.5)]
    if case == "missing":
        delays.pop()
    netlist = {"modules": {"top": {"attributes": {"top": "1", "src": "rtl/top.sv:1.1"}, "cells": cells,
                                   "netnames": {"dec_clk": {"bits": [2]}, "mem_clk": {"bits": [3]}}}}}
    lines = [f"{a}\t{b}\t{port}\t{value:.3f}\n" for a, b, port, value in delays]
    if case == "garbled":
        lines.append("not a delay line\n")
    return netlist, "".join(lines)


def main():
    cases = [
        ("clean", 0, "0 crossing group(s)"),
        ("over", 1, "OVER"),
        ("unsynchronized", 1, "UNSYNCHRONIZED"),
        ("logic", 1, "LOGIC BEFORE SYNCHRONIZER"),
        ("missing", 2, "no routed delay"),
        ("garbled", 2, "line 3 not understood"),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, expected, text in cases:
            netlist, delays = design(name)
            paths = [os.path.join(folder, f"{name}_{kind}") for kind in ("report.json", "delays.tsv", "net.json")]
            json.dump(REPORT, open(paths[0], "w"))
            open(paths[1], "w").write(delays)
            json.dump(netlist, open(paths[2], "w"))
            result = subprocess.run([sys.executable, os.path.join(HERE, "crossings.py"), *paths,
                                     "--targets", "dec_clk=93.75,mem_clk=150"], capture_output=True, text=True)
            output = result.stdout + result.stderr
            good = result.returncode == expected and text in output
            failures += not good
            print(f"crossings_test: {name:14s} exit {result.returncode}, {'as expected' if good else 'WRONG'}")
            if not good:
                print(output)
    print(f"crossings_test: {len(cases) - failures} of {len(cases)} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
