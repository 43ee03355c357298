import heapq
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from capture_check import input_buffer

# READ CAPTURE NETS
# Shared by the pre-place script, which picks each capture register's
# flip-flop by the delay of its best route, and the pre-route script, which
# binds that route before the router starts. Both walk the same nets in the
# same order and take the same shortest routes, so the route found before
# placement is the one bound after it.
PADS = re.compile(r"u_sram_[ab]\.u_io\.g_dq\[(\d+)\]\.u_pad$")
BUS_BITS = 72

# flow/pnr.sh gives the read budget's window from pad to capture register
# and the speed grade's cell timing, from which the input buffer (PAD to
# PADDI) is taken. Each route aims at the middle of what the window leaves
# behind the buffer.
WINDOW = tuple(float(value) for value in os.environ["CAPTURE_WINDOW"].split(","))
INPUT_BUFFER = input_buffer(json.load(open(os.environ["CAPTURE_TIMING"])), "LVCMOS25")
ROUTE_TARGET = (WINDOW[0] + WINDOW[1] - INPUT_BUFFER[0] - INPUT_BUFFER[1]) / 2
SEARCH_LIMIT = 1.0

# Settings that go with the clock, set-reset and enable nets of a slice
SLICE_SETTINGS = ("CLKMUX", "LSRMUX", "CEMUX", "SRMODE", "GSR")

# Bel pins are ends of a route, and the global clock wires are left to the
# clock router, which runs after these routes are bound.
LEAF = re.compile(r"_(SLICE|EBR|CIBTEST|IOLOGIC|PIO|DCU|PLL|DCC|DQS|ALU\d*|MULT\d*|PRADD\d*)$")
GLOBAL = re.compile(r"HPBX|VPTX|HPRX|HPSX|BRANCH|^G_|/G_")


def capture_cells(ctx):
    """(pad, register, data port, control nets) for each read data bit, by pad name."""
    found = []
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
            found.append((pad, cell, port, control_of(cell)))
    if len(found) != BUS_BITS:
        raise RuntimeError(f"capture: {len(found)} capture registers found beside SRAM pads, "
                           f"expected {BUS_BITS}")
    return sorted(found, key=lambda item: item[0].name)


def control_of(cell):
    """Clock, set-reset and enable nets and the slice settings that go with them."""
    nets = tuple(net_name(cell, pin) for pin in ("CLK", "LSR", "CE"))
    return nets + tuple(str(cell.params[name]) if name in cell.params else None for name in SLICE_SETTINGS)


def net_name(cell, port):
    try:
        net = cell.ports[port].net
    except KeyError:
        return None
    return None if net is None else net.name


def pad_wire(ctx, pad):
    return ctx.getBelPinWire(pad.bel if pad.bel is not None else pad.attrs["BEL"], "O")


def shortest_routes(ctx, source, used, stop=None):
    """Delay and last pip of the fastest route to every wire within SEARCH_LIMIT ns."""
    delay = {source: 0.0}
    last = {}
    heap = [(0.0, 0, source)]
    count = 1
    while heap:
        distance, _, wire = heapq.heappop(heap)
        if distance > delay[wire]:
            continue
        if wire == stop:
            break
        if wire != source and LEAF.search(str(wire)):
            continue
        for pip in ctx.getPipsDownhill(wire):
            target = ctx.getPipDstWire(pip)
            if target in used or GLOBAL.search(str(target)):
                continue
            step = distance + ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay())
            if step <= SEARCH_LIMIT and step < delay.get(target, float("inf")):
                delay[target] = step
                last[target] = pip
                heapq.heappush(heap, (step, count, target))
                count += 1
    return delay, last


def route_pips(ctx, source, sink, last):
    pips = []
    wire = sink
    while wire != source:
        pip = last[wire]
        pips.append(pip)
        wire = ctx.getPipSrcWire(pip)
    return pips[::-1]


def route_wires(ctx, source, pips):
    return [source] + [ctx.getPipDstWire(pip) for pip in pips]
