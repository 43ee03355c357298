import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from capture_routes import ROUTE_TARGET, capture_cells, pad_wire, route_pips, route_wires, shortest_routes

# READ CAPTURE PLACEMENT
# Each SRAM read capture register is fixed, before placement, to the free
# flip-flop whose fastest route from the pad comes nearest the middle of the
# read budget's window. The nearest flip-flop alone is not enough: at 98%
# fill the router takes these nets, which have no timing constraint, round
# congestion, and on bf5e0ef one or two bits a seed came 0.1 ns late. The
# route found here is bound by constraints/capture_route.py before routing.
captures = capture_cells(ctx)

sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        for port in ("M", "DI"):
            sites[(port, ctx.getBelPinWire(bel, port))] = str(bel)

# The two flip-flops of a slice share clock, set-reset and enable, so a slice
# takes a second capture register only with the same three nets.
slice_control = {}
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
        slice_name = bel.rsplit(".", 1)[0]
        if slice_name in slice_control and slice_control[slice_name] != control:
            continue
        key = (abs(route - ROUTE_TARGET), route, bel)
        if best is None or key < best[0]:
            best = (key, bel, slice_name, wire)
    if best is None:
        raise RuntimeError(f"capture_place: no flip-flop within reach of {pad.name}")
    (miss, route, _), bel, slice_name, wire = best
    taken.add(bel)
    slice_control[slice_name] = control
    used.update(route_wires(ctx, source, route_pips(ctx, source, wire, last)))
    worst = max(worst, miss)
    cell.setAttr("BEL", bel)

print(f"capture_place: {len(captures)} read capture registers fixed, routes within {worst:.3f} ns "
      f"of {ROUTE_TARGET:.3f} ns")
