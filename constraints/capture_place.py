import json
import re

# READ CAPTURE PLACEMENT
# Each SRAM read capture register is held within two tiles of its own pad,
# so that its route stays inside the window of the read budget. Left free,
# the placer pulls these registers towards the controller, up to 3.4 ns of
# routing away from the pads. One tile is too few, because beside a pad on
# the left edge the first slice column is two tiles in.
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PADS = re.compile(r"u_sram_[ab]\.u_io\.g_dq\[\d+\]\.u_pad$")
SPAN = 2
BUS_BITS = 72

pins = json.load(open(IODB))["packages"]["CABGA381"]

held = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    for port in ("M", "DI"):
        try:
            net = cell.ports[port].net
        except KeyError:
            continue
        if net is None or net.driver.cell is None:
            continue
        pad = net.driver.cell
        if pad.type != "TRELLIS_IO" or not PADS.search(pad.name):
            continue
        site = pins[pad.attrs["LOC"]]
        region = f"capture_{len(held)}"
        ctx.createRectangularRegion(region, max(site["col"] - SPAN, 0), max(site["row"] - SPAN, 0),
                                    site["col"] + SPAN, site["row"] + SPAN)
        ctx.constrainCellToRegion(name, region)
        held[pad.name] = name

if len(held) != BUS_BITS:
    raise RuntimeError(f"capture_place: {len(held)} capture registers found beside SRAM pads, expected {BUS_BITS}")
print(f"capture_place: {len(held)} read capture registers held within {SPAN} tiles of their pads")
