import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from capture_routes import capture_cells, pad_wire, route_pips, route_wires, shortest_routes

# READ CAPTURE ROUTES
# The route that constraints/capture_place.py chose for each capture register
# is bound and locked before the router starts, so congestion elsewhere
# cannot lengthen it. The same nets in the same order give the same routes.
used = set()
for pad, cell, port, control in capture_cells(ctx):
    net = cell.ports[port].net
    source = pad_wire(ctx, pad)
    sink = ctx.getBelPinWire(cell.bel, port)
    delay, last = shortest_routes(ctx, source, used, stop=sink)
    if sink not in delay:
        raise RuntimeError(f"capture_route: no route from {pad.name} to {cell.name}")
    pips = route_pips(ctx, source, sink, last)
    wires = route_wires(ctx, source, pips)
    for wire in wires:
        if not ctx.checkWireAvail(wire):
            raise RuntimeError(f"capture_route: {wire} of {net.name} is already taken")
    ctx.bindWire(source, net, STRENGTH_LOCKED)
    for pip in pips:
        ctx.bindPip(pip, net, STRENGTH_LOCKED)
    used.update(wires)
    print(f"capture_route: {pad.name} -> {cell.bel} {delay[sink]:.3f} ns, {len(pips)} pips")
