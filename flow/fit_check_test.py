#!/usr/bin/env python3

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))

ROWS = """Info: Device utilisation:
Info: \t          TRELLIS_IO:     190/    365    52%
Info: \t              DP16KD:     {bram}/    208    60%
Info: \t          TRELLIS_FF:   46773/  83640    55%
Info: \t        TRELLIS_COMB:   {logic}/  83640    99%
Info: \t        TRELLIS_RAMW:     823/  10455     7%
"""


def run(text):
    with tempfile.NamedTemporaryFile("w", suffix=".log", delete=False) as log:
        log.write(text)
    try:
        result = subprocess.run([sys.executable, os.path.join(HERE, "fit_check.py"), log.name],
                                capture_output=True, text=True)
    finally:
        os.unlink(log.name)
    return result.returncode, result.stdout + result.stderr


# CASES
# The packed figures of the release run of 2ac281b and of the read-only SRAM B
# bridge, and one row past each limit.
cases = [
    ("2ac281b logic above the ceiling", ROWS.format(bram=126, logic=83053), False, "TRELLIS_COMB 83053 above the limit of 82495"),
    ("read-only bridge netlist", ROWS.format(bram=126, logic=82001), True, "TRELLIS_COMB 82001 of 83640"),
    ("logic at the ceiling", ROWS.format(bram=126, logic=82495), True, "TRELLIS_COMB 82495 of 83640"),
    ("logic one cell over", ROWS.format(bram=126, logic=82496), False, "82496 above the limit of 82495"),
    ("block RAM over its limit", ROWS.format(bram=154, logic=80000), False, "DP16KD 154 above the limit of 153"),
    ("logic over the device", ROWS.format(bram=126, logic=83641), False, "TRELLIS_COMB 83641 above the device's 83640"),
    ("no utilisation section", "Info: Packing IOs..\n", False, "no 'Device utilisation' section"),
    ("section without rows", "Info: Device utilisation:\nInfo: nothing\n", False, "no utilisation rows"),
]

failed = 0
for name, text, passes, expected in cases:
    status, output = run(text)
    ok = (status == 0) == passes and expected in output
    failed += not ok
    print(f"fit_check_test: {'pass' if ok else 'FAIL'} {name}")
    if not ok:
        print(output)
print(f"fit_check_test: {len(cases) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
