import heapq
import json
import os
import re

middle = float(os.environ["CAPTURE_NEAREST_MIDDLE"])
reach = 1.0
routed = json.load(open(os.environ["CAPTURE_NEAREST_ROUTED"]))
module = next(iter(routed["modules"].values()))

# ORDER AND CHOICES
# The pre-route script prints its pads in the order both scripts take them.
order = []
for line in open(os.environ["CAPTURE_NEAREST_ORDER"]):
    match = re.match(r"capture_route: (\S+) -> (\S+) ([0-9.]+) ns, (\d+) pips, searched ([0-9.]+) ns$", line.rstrip("\n"))
    if match:
        order.append((match[1], match[2], float(match[5])))

routes = {}
for net in module["netnames"].values():
    routing = net.get("attributes", {}).get("ROUTING")
    if routing:
        routes[net["bits"][0]] = routing.split(";")[0::3]

control = {}
for name, cell in module["cells"].items():
    if cell["type"] == "TRELLIS_FF":
        connections = cell["connections"]
        parameters = cell["parameters"]
        control[cell["attributes"]["NEXTPNR_BEL"]] = (
            tuple(tuple(connections.get(port, [])) for port in ("CLK", "LSR", "CE")),
            tuple(parameters.get(key) for key in ("CLKMUX", "LSRMUX", "CEMUX", "SRMODE", "GSR")))


def search(source, limit, taken_wires):
    best = {source: 0.0}
    flip_flops = {}
    queue = [(0.0, source)]
    while queue:
        delay, wire = heapq.heappop(queue)
        if delay > best[wire]:
            continue
        for bel_pin in ctx.getWireBelPins(wire):
            if ctx.getBelType(bel_pin.bel) == "TRELLIS_FF" and str(bel_pin.pin) in ("M", "DI"):
                flip_flops.setdefault(str(bel_pin.bel), delay)
        for pip in ctx.getPipsDownhill(wire):
            sink = ctx.getPipDstWire(pip)
            total = delay + ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay())
            if total <= limit and total < best.get(sink, limit + 1.0) and str(sink) not in taken_wires:
                best[sink] = total
                heapq.heappush(queue, (total, sink))
    return flip_flops


# NEAREST FREE FLIP-FLOP
# Each pad in turn, with the flip-flops and wires of the routes before it
# taken, on the empty graph that the placement script saw.
taken_wires = set()
taken_bels = {}
with open(os.environ["CAPTURE_NEAREST_OUT"], "w") as out:
    out.write("pad\treported_bel\treported_ns\tsearched_ns\tnearest_bel\tnearest_ns\n")
    for pad, bel, reported in order:
        cell = module["cells"][pad]
        source = ctx.getBelPinWire(ctx.cells[pad].attrs["BEL"], "O")
        limit = min(reach, middle + abs(reported - middle) + 0.002)
        flip_flops = search(source, limit, taken_wires)
        nearest = (None, None)
        for candidate, delay in flip_flops.items():
            if candidate in taken_bels:
                continue
            partner = candidate[:-1] + ("1" if candidate.endswith("0") else "0")
            if partner in taken_bels and taken_bels[partner] != control.get(bel):
                continue
            if nearest[0] is None or abs(delay - middle) < abs(nearest[1] - middle) - 1e-9:
                nearest = (candidate, delay)
        searched = flip_flops.get(bel)
        out.write(f"{pad}\t{bel}\t{reported:.3f}\t{'' if searched is None else f'{searched:.3f}'}\t"
                  f"{nearest[0] or ''}\t{'' if nearest[1] is None else f'{nearest[1]:.3f}'}\n")
        taken_wires.update(routes.get(cell["connections"]["O"][0], []))
        taken_bels[bel] = control.get(bel)

print(f"nearest_check: {len(order)} pads searched")
