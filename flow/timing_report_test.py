#!/usr/bin/env python3

import json
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROUTED_LOG = """Info: Placed 10 cells
Info: Routing complete.
Info: Max frequency for clock '$glbnet$fifo.rd_clk': 160.00 MHz (PASS at 150.00 MHz)
Info: Max frequency for clock '$glbnet$dec_clk': 100.00 MHz (PASS at 93.75 MHz)
"""
HOLD_LINES = """Info: 2 Hold/min time violations (showing 10 worst paths):
Info: Hold/min time violation for path 'a' -> 'b': -0.10 ns
"""


def report(block_ram_used):
    step = {"type": "logic", "delay": 1.0, "to": {"cell": "x", "port": "D"}}
    return {
        "fmax": {
            "$glbnet$fifo.rd_clk": {"achieved": 160.0, "constraint": 150.0},
            "$glbnet$dec_clk": {"achieved": 100.0, "constraint": 93.75},
        },
        "critical_paths": [
            {"from": "posedge $glbnet$dec_clk", "to": "posedge $glbnet$dec_clk", "path": [step]},
            {"from": "posedge $glbnet$fifo.rd_clk", "to": "posedge $glbnet$dec_clk", "path": [step]},
        ],
        "utilization": {cell: {"used": block_ram_used if cell == "DP16KD" else 1, "available": 208}
                        for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
                                     "EHXPLLL", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA")},
    }


NETLIST = {"modules": {"top": {"netnames": {
    "fifo.rd_clk": {"bits": [7]},
    "mem_clk": {"bits": [7]},
    "dec_clk": {"bits": [9]},
}}}}


def run(folder, name, block_ram_used, log_text, netlist=True):
    paths = {}
    for key, content in (("report", report(block_ram_used)), ("netlist", NETLIST)):
        paths[key] = os.path.join(folder, f"{name}_{key}.json")
        json.dump(content, open(paths[key], "w"))
    paths["log"] = os.path.join(folder, f"{name}.log")
    open(paths["log"], "w").write(log_text)
    command = [sys.executable, os.path.join(HERE, "timing_report.py"), paths["report"],
               "--targets", "mem_clk=150,dec_clk=93.75", "--crossing-limits", "mem_clk>dec_clk=5",
               "--limits", "DP16KD=153", "--log", paths["log"]]
    if netlist:
        command += ["--netlist", paths["netlist"]]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


# An out-of-context report, judged against a floor below the frequency
# that nextpnr aimed at.
def run_floor(folder, name, achieved):
    step = {"type": "logic", "delay": 1.0, "to": {"cell": "x", "port": "D"}}
    content = {
        "fmax": {"clk": {"achieved": achieved, "constraint": 200}},
        "critical_paths": [{"from": "posedge clk", "to": "posedge clk", "path": [step]}],
        "utilization": {cell: {"used": 1, "available": 208}
                        for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
                                     "EHXPLLL", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA")},
    }
    path = os.path.join(folder, f"{name}_report.json")
    json.dump(content, open(path, "w"))
    command = [sys.executable, os.path.join(HERE, "timing_report.py"), path, "--targets", "clk=176.1"]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    cases = [
        ("clean", 138, ROUTED_LOG, True, 0, "0 clock(s)"),
        ("hold", 138, ROUTED_LOG + HOLD_LINES, True, 1, "2 hold violation(s)"),
        ("unrouted", 138, "Info: Placed 10 cells\n", True, 1, "no 'Routing complete'"),
        ("no_timing", 138, "Info: Routing complete.\n", True, 1, "no timing analysis"),
        ("over_limit", 154, ROUTED_LOG, True, 1, "DP16KD: 154 against 153, OVER"),
        ("renamed_clock", 138, ROUTED_LOG, False, 1, "target clock mem_clk not in the report"),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, block_ram, log_text, netlist, expected, text in cases:
            code, output = run(folder, name, block_ram, log_text, netlist)
            good = (code == 0) == (expected == 0) and text in output
            failures += not good
            print(f"timing_report_test: {name:14s} exit {code}, {'as expected' if good else 'WRONG'}")
            if not good:
                print(output)
        floors = [
            ("floor_met", 180.18, 0, "180.18    176.10  met"),
            ("floor_missed", 164.2, 1, "164.20    176.10  MISSED"),
        ]
        for name, achieved, expected, text in floors:
            code, output = run_floor(folder, name, achieved)
            good = (code == 0) == (expected == 0) and text in output
            failures += not good
            print(f"timing_report_test: {name:14s} exit {code}, {'as expected' if good else 'WRONG'}")
            if not good:
                print(output)
    total = len(cases) + len(floors)
    print(f"timing_report_test: {total - failures} of {total} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
