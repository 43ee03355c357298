#!/usr/bin/env python3
import re
import sys

log = open(sys.argv[1]).read()
section = log.split("Device utilisation:")
if len(section) < 2:
    sys.exit("fit_check: no 'Device utilisation' section in " + sys.argv[1])

rows = re.findall(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%", section[-1], re.M)
if not rows:
    sys.exit("fit_check: no utilisation rows in " + sys.argv[1])

over = [(name, used, total) for name, used, total in rows if int(used) > int(total)]
for name, used, total in rows:
    if name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "TRELLIS_RAMW"):
        print(f"fit_check: {name} {used} of {total}")
if over:
    for name, used, total in over:
        print(f"fit_check: design does not fit, {name} {used} of {total}")
    sys.exit(1)
