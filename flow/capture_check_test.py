#!/usr/bin/env python3

import json
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
WIDTH = 3
WINDOW = "1.13,2.06"
# Input buffer of the made-up database, 0.826 to 0.876 ns as in speed grade 8.
DATABASE = {"PIO:IOTYPE=LVCMOS25": [
    {"from_pin": "PADDO", "to_pin": "PAD", "type": "IOPath", "rising": [1736, 1751, 1766], "falling": [1736, 1751, 1766]},
    {"from_pin": "PAD", "to_pin": "PADDI", "type": "IOPath", "rising": [826, 851, 876], "falling": [826, 851, 876]}]}
DIRECTIONS = {"TRELLIS_IO": {"B": "inout", "I": "input", "O": "output"},
              "TRELLIS_FF": {"CLK": "input", "M": "input", "DI": "input", "Q": "output"},
              "IOLOGIC": {"CLK": "input", "IOLDO": "output"},
              "LUT4": {"A": "input", "Z": "output"}}


def cell(kind, connections, attributes=None):
    return {"type": kind, "attributes": attributes or {}, "parameters": {},
            "port_directions": DIRECTIONS[kind], "connections": {port: [bit] for port, bit in connections.items()}}


def design(case):
    # Bits: 2 sram_rd_clk, 3 mem_clk, 4 the SRAM clock pin and 5 its
    # register output, 10 + i pad i, 20 + i its input net, 30 + i capture i.
    io = {"IO_TYPE": "LVCMOS25"}
    cells = {"clock_pad": cell("TRELLIS_IO", {"B": 4, "I": 5}, io),
             "clock_oddr": cell("IOLOGIC", {"CLK": 3, "IOLDO": 5})}
    delays = [("$gbuf$mem_clk", "clock_oddr", "CLK", 0.0)]
    for index in range(WIDTH):
        cells[f"g_dq[{index}].u_pad"] = cell("TRELLIS_IO", {"B": 10 + index, "O": 20 + index}, dict(io))
        cells[f"capture_{index}"] = cell("TRELLIS_FF", {"CLK": 2, "M": 20 + index, "Q": 30 + index})
        delays.append((f"g_dq[{index}].u_pad", f"capture_{index}", "M", 0.6 + 0.2 * index))
        delays.append(("$gbuf$sram_rd_clk", f"capture_{index}", "CLK", 0.0))
    ports = {"sram_dq": {"direction": "inout", "bits": [10 + index for index in range(WIDTH)]},
             "sram_clk": {"direction": "output", "bits": [4]}}
    netnames = {"u_clock_reset.sram_rd_clk": {"bits": [2]}, "$glbnet$mem_clk": {"bits": [3]}}
    for index in range(WIDTH):
        netnames[f"pin_in[{index}]"] = {"bits": [20 + index], "attributes": {
            "ROUTING": f"X{index}/Y1/M0_SLICE;X{index}/Y1/0_0_M0->0_0_M0_SLICE;5;X0/Y1/JPADDIA_PIO;;5"}}

    if case == "late":
        delays[1] = delays[1][:3] + (1.25,)
    if case == "early":
        delays[1] = delays[1][:3] + (0.2,)
    if case == "local_clock":
        delays[2] = delays[2][:3] + (0.9,)
    if case == "lut":
        cells["capture_1"]["connections"]["M"] = [40]
        cells["pass_lut"] = cell("LUT4", {"A": 21, "Z": 40})
    if case == "wrong_clock":
        cells["capture_2"]["connections"]["CLK"] = [3]
    if case == "missing_delay":
        delays.pop(1)
    if case == "short_bus":
        ports["sram_dq"]["bits"].pop()
    if case == "unknown_io":
        cells["g_dq[0].u_pad"]["attributes"]["IO_TYPE"] = "HSUL12"

    netlist = {"modules": {"top": {"attributes": {"top": "1"}, "ports": ports, "cells": cells,
                                   "netnames": netnames}}}
    lines = [f"{a}\t{b}\t{port}\t{value:.3f}\n" for a, b, port, value in delays]
    if case == "router_route":
        netnames["pin_in[1]"]["attributes"]["ROUTING"] = "X1/Y1/M0_SLICE;X1/Y1/0_0_M0->0_0_M0_SLICE;1;X0/Y1/JPADDIA_PIO;;1"
    if case == "no_route":
        del netnames["pin_in[2]"]["attributes"]["ROUTING"]
    if case == "bad_route":
        netnames["pin_in[0]"]["attributes"]["ROUTING"] = "X0/Y1/M0_SLICE;locked"
    if case == "garbled":
        lines.insert(1, "u_pad capture\n")
    return netlist, "".join(lines)


def main():
    cases = [
        ("clean", 0, "0 read data bit(s) outside"),
        ("late", 1, "sram_dq[0] 2.076 to 2.126 ns g_dq[0].u_pad -> capture_0 LATE"),
        ("early", 1, "sram_dq[0] 1.026 to 1.076 ns g_dq[0].u_pad -> capture_0 EARLY"),
        ("local_clock", 1, "EARLY"),
        ("lut", 1, "pad feeds LUT4.A, not one register"),
        ("wrong_clock", 1, "register not on sram_rd_clk"),
        ("missing_delay", 2, "no routed delay from g_dq[0].u_pad to capture_0"),
        ("short_bus", 2, "port sram_dq[2] is not in the routed netlist"),
        ("unknown_io", 2, "no PIO timing for IO_TYPE HSUL12"),
        ("garbled", 2, "line 2 not understood"),
        ("router_route", 1, "capture_1 2 of 2 route wires not locked"),
        ("no_route", 1, "capture_2 route not in the routed netlist"),
        ("bad_route", 2, "ROUTING attribute of pin_in[0] not understood"),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        database = os.path.join(folder, "cells.json")
        json.dump(DATABASE, open(database, "w"))
        for name, expected, text in cases:
            netlist, delays = design(name)
            routed = os.path.join(folder, f"{name}_routed.json")
            delay_file = os.path.join(folder, f"{name}_delays.tsv")
            json.dump(netlist, open(routed, "w"))
            open(delay_file, "w").write(delays)
            result = subprocess.run([sys.executable, os.path.join(HERE, "capture_check.py"), routed, delay_file,
                                     "--timing", database, "--bus", f"sram_dq:{WIDTH}:sram_clk",
                                     "--clock", "sram_rd_clk", "--window", WINDOW],
                                    capture_output=True, text=True)
            output = result.stdout + result.stderr
            good = result.returncode == expected and text in output
            failures += not good
            print(f"capture_check_test: {name:14s} exit {result.returncode}, {'as expected' if good else 'WRONG'}")
            if not good:
                print(output)
    print(f"capture_check_test: {len(cases) - failures} of {len(cases)} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
