import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from capture_routes import ROUTE_TARGET, capture_cells, pad_wire, route_pips, route_wires, shortest_routes

# READ CAPTURE PLACEMENT
# Each SRAM read capture register is fixed, before placement, to the free
# flip-flop whose fastest route from the pad comes nearest the middle of the
# read budget's window. The nearest flip-flop alone is not enough, because
# the router bends these nets, which have no timing constraint, round
# congestion. The route found here is bound by constraints/capture_route.py
# before routing.
captures = capture_cells(ctx)

# nextpnr-ecp5 takes one clock and one set-reset net, with their settings,
# for all the flip-flops of a logic tile, so a tile takes capture registers
# only with equal control nets and settings. A tile that already holds a
# placed or fixed cell is left alone, because its other cells are not known
# here.
captured = {cell.name for _, cell, _, _ in captures}
blocked = set()
tile_control = {}


def tile_of(bel):
    return bel.rsplit("/", 1)[0]


for name, cell in ctx.cells:
    if name not in captured and "BEL" in cell.attrs:
        blocked.add(tile_of(str(cell.attrs["BEL"])))

sites = {}
for bel in ctx.getBels():
    if ctx.getBoundBelCell(bel) is not None:
        blocked.add(tile_of(str(bel)))
    if ctx.getBelType(bel) == "TRELLIS_FF":
        for port in ("M", "DI"):
            sites[(port, ctx.getBelPinWire(bel, port))] = str(bel)

taken = set()
used = set()
worst = 0.0
for pad, cell, port, control in captures:
    source = pad_wire(ctx, pad)
    delay, last = shortest_routes(ctx, source, used)
    best = None
    for wire, route in delay.items():
        bel = sites.get((port, wire))
        if bel is None or bel in taken:
            continue
        tile = tile_of(bel)
        if tile in blocked or tile_control.get(tile, control) != control:
            continue
        key = (abs(route - ROUTE_TARGET), route, bel)
        if best is None or key < best[0]:
            best = (key, bel, tile, wire)
    if best is None:
        raise RuntimeError(f"capture_place: no flip-flop within reach of {pad.name}")
    (miss, route, _), bel, tile, wire = best
    taken.add(bel)
    tile_control[tile] = control
    used.update(route_wires(ctx, source, route_pips(ctx, source, wire, last)))
    worst = max(worst, miss)
    cell.setAttr("BEL", bel)

print(f"capture_place: {len(captures)} read capture registers fixed, routes within {worst:.3f} ns "
      f"of {ROUTE_TARGET:.3f} ns")
