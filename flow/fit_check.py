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

# Block RAM is held under 74% of the device, 153 of 208 DP16KD. Logic is
# held at or below 82,495 cells, the fullest netlist on which dec_clk met
# its target on two seeds of four, because above it the placer has no room
# left around the decoders' MQ lookup.
limits = {"DP16KD": 153, "TRELLIS_COMB": 82495}
over = [(name, used, f"the device's {total}") for name, used, total in rows if int(used) > int(total)]
over += [(name, used, f"the limit of {limits[name]}") for name, used, total in rows
         if name in limits and int(used) > limits[name] and int(used) <= int(total)]
for name, used, total in rows:
    if name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "TRELLIS_RAMW"):
        print(f"fit_check: {name} {used} of {total}")
if over:
    for name, used, total in over:
        print(f"fit_check: design does not fit, {name} {used} above {total}")
    sys.exit(1)
