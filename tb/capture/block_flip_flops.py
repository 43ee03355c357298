import heapq
import os

pads = os.environ["CAPTURE_BLOCK_PADS"].split(",")
keep = int(os.environ["CAPTURE_BLOCK_KEEP"])
middle = float(os.environ["CAPTURE_BLOCK_MIDDLE"])
filler_prefix = os.environ.get("CAPTURE_BLOCK_FILLERS", "g_extra.chain")
reach = 1.0
margin = 0.005


def fastest(pad):
    # Fastest pip delay from the pad to the data input of every flip-flop, on
    # the empty routing graph, as the capture placement sees it.
    source = ctx.getBelPinWire(ctx.cells[pad].attrs["BEL"], "O")
    limit = reach + margin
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
            if total <= limit and total < best.get(sink, limit + 1.0):
                best[sink] = total
                heapq.heappush(queue, (total, sink))
    return flip_flops


def slice_of(bel):
    return bel.rsplit(".", 1)[0]


reached = {pad: fastest(pad) for pad in pads}

# KEPT SLICES
# Both flip-flops of a kept slice are within reach of every pad of the group.
# The slices whose worst route is nearest the middle are kept.
slices = set()
for flip_flops in reached.values():
    slices.update(slice_of(bel) for bel in flip_flops)
candidates = []
for name in slices:
    pair = [f"{name}.FF0", f"{name}.FF1"]
    delays = [reached[pad].get(bel, reach + 1.0) for pad in pads for bel in pair]
    if max(delays) <= reach and all(ctx.checkBelAvail(bel) for bel in pair):
        candidates.append((max(abs(delay - middle) for delay in delays), name))
candidates.sort()
if len(candidates) < keep:
    raise RuntimeError(f"block_flip_flops: only {len(candidates)} slices within reach of every pad")
kept = {name for _, name in candidates[:keep]}

# BLOCKED SLICES
# Every other flip-flop that any pad of the group reaches as near the middle
# as its worst kept one is taken, so that the kept slices are the nearest
# choice of each pad. With none kept, everything within reach is taken.
# Flip-flops faster or slower than that band stay free for the other pads.
band = candidates[keep - 1][0] + margin if keep else reach + margin
blocked = set()
for flip_flops in reached.values():
    blocked.update(slice_of(bel) for bel, delay in flip_flops.items() if abs(delay - middle) <= band)
blocked = sorted(blocked - kept)


def loose(cell):
    # A register fed by a LUT is packed together with it, so only registers
    # fed on M are taken. The maps of the Python API are walked by plain loops
    # because their iterators cannot be iterated again.
    if cell.type != "TRELLIS_FF" or cell.bel is not None:
        return False
    for item in cell.ports:
        if item.first == "M" and item.second.net is not None:
            return True
    return False


fillers = []
for item in ctx.cells:
    if item.first.startswith(filler_prefix) and loose(item.second):
        fillers.append(item.first)
fillers.sort()

# A slice is taken whole by registers of the design's own shift chain, so
# that no capture register shares a slice with one of them.
used = 0
for name in blocked:
    for bel in (f"{name}.FF0", f"{name}.FF1"):
        if ctx.checkBelAvail(bel):
            if used == len(fillers):
                raise RuntimeError(f"block_flip_flops: {len(fillers)} free {filler_prefix} registers are too few")
            ctx.bindBel(bel, ctx.cells[fillers[used]], STRENGTH_USER)
            used += 1

print(f"block_flip_flops: {used} flip-flops in {len(blocked)} slices taken within {band:.3f} ns "
      f"of {middle:.3f} ns from {len(pads)} pads, kept {' '.join(sorted(kept)) or 'none'}")
for name in sorted(kept):
    delays = " ".join(f"{reached[pad][f'{name}.FF{index}']:.3f}" for pad in pads for index in (0, 1))
    print(f"block_flip_flops: kept {name} at {delays} ns")
