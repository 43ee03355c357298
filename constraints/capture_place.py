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


def net_name(cell, port):
    try:
        net = cell.ports[port].net
    except KeyError:
        return None
    return None if net is None else net.name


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
        control = tuple(net_name(cell, p) for p in ("CLK", "LSR", "CE"))
        captures.append((pad.name, name, cell, site["col"], site["row"], control))

if len(captures) != BUS_BITS:
    raise RuntimeError(f"capture_place: {len(captures)} capture registers found beside SRAM pads, "
                       f"expected {BUS_BITS}")

# FLIP-FLOP SITES
# The two flip-flops of a slice share clock, set-reset and enable, so a slice
# takes a second capture register only with the same three nets.
sites = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) != "TRELLIS_FF":
        continue
    location = ctx.getBelLocation(bel)
    sites.append((location.x, location.y, str(bel)))

slice_control = {}
taken = set()
for pad, name, cell, col, row, control in sorted(captures):
    best = None
    for x, y, bel in sites:
        if bel in taken:
            continue
        slice_name = bel.rsplit(".", 1)[0]
        if slice_name in slice_control and slice_control[slice_name] != control:
            continue
        key = (abs(x - col) + abs(y - row), bel)
        if best is None or key < best[0]:
            best = (key, bel, slice_name)
    if best is None:
        raise RuntimeError(f"capture_place: no flip-flop left for {name}")
    _, bel, slice_name = best
    taken.add(bel)
    slice_control[slice_name] = control
    cell.setAttr("BEL", bel)

print(f"capture_place: {len(captures)} read capture registers fixed to the flip-flops nearest their pads")
