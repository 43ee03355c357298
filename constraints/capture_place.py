import json
import re

# READ CAPTURE PLACEMENT
# Each SRAM read capture register is fixed to the free flip-flop nearest its
# own pad, so that its route stays inside the window of the read budget. Left
# free, the placer pulls these registers towards the controller, up to 3.4 ns
# of routing away from the pads. Region constraints did the same on the
# four-decoder build, but at 98% fill the strict legaliser did not finish
# with 72 regions, while fixed cells are placed before it starts.
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PADS = re.compile(r"u_sram_[ab]\.u_io\.g_dq\[(\d+)\]\.u_pad$")
BUS_BITS = 72

pins = json.load(open(IODB))["packages"]["CABGA381"]


# CAPTURE REGISTERS
captures = []
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    for port in ("M", "DI"):
        net = cell.ports[port].net if port in cell.ports else None
        if net is None or net.driver.cell is None:
            continue
        pad = net.driver.cell
        if pad.type != "TRELLIS_IO" or not PADS.search(pad.name):
            continue
        site = pins[pad.attrs["LOC"]]
        captures.append((pad.name, name, cell, site["col"], site["row"]))

if len(captures) != BUS_BITS:
    raise RuntimeError(f"capture_place: {len(captures)} capture registers found beside SRAM pads, "
                       f"expected {BUS_BITS}")

# FLIP-FLOP SITES
# Only the first flip-flop of a slice is used. On the four seeds of the
# whole design the routes into the second flip-flop were 0.22 to 0.33 ns
# longer on average, and every bit late for the read window sat in one.
sites = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) != "TRELLIS_FF" or not str(bel).endswith(".FF0"):
        continue
    location = ctx.getBelLocation(bel)
    sites.append((location.x, location.y, str(bel)))

taken = set()
for pad, name, cell, col, row in sorted(captures, key=lambda entry: entry[:2]):
    best = None
    for x, y, bel in sites:
        if bel in taken:
            continue
        key = (abs(x - col) + abs(y - row), bel)
        if best is None or key < best[0]:
            best = (key, bel)
    if best is None:
        raise RuntimeError(f"capture_place: no flip-flop left for {name}")
    taken.add(best[1])
    cell.setAttr("BEL", best[1])

print(f"capture_place: {len(captures)} read capture registers fixed to the first flip-flops nearest their pads")
