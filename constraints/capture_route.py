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

    # A bound pip adds the fanout delay of its source wire, so the delay is
    # read back from the bound route.
    routed = None
    for user in net.users:
        if user.cell.name == cell.name and str(user.port) == port:
            routed = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
    if routed is None:
        raise RuntimeError(f"capture_route: {cell.name} is not a sink of {net.name}")
    print(f"capture_route: {pad.name} -> {cell.bel} {routed:.3f} ns, {len(pips)} pips, searched {delay[sink]:.3f} ns")
