import re

# DECODER REGIONS
# Each tier-1 decoder is held in a box with at least eight DP16KD sites for
# its seven, so that its MQ coder and bit-stream unit stay next to its core.
# The DP16KD rows lie at y = 22, 46, 70 and 82. Decoders 0 to 3 use the row
# at 22, 4 to 7 the row at 46, and 8 to 15 share the rows at 70 and 82.
# Columns 101 to 125 are left to the units near the right-hand banks, and
# every other unit may also use free sites inside the boxes.
REGIONS = {}
for d in range(4):
    REGIONS[d] = (1 + 25 * d, 1, 25 + 25 * d, 30)
    REGIONS[4 + d] = (1 + 25 * d, 31, 25 + 25 * d, 54)
EDGES = [1, 13, 26, 38, 51, 63, 76, 88, 101]
for d in range(8):
    REGIONS[8 + d] = (EDGES[d], 55, EDGES[d + 1] - 1, 94)

for d, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(f"decoder_{d}", x0, y0, x1, y1)

held = dict.fromkeys(REGIONS, 0)
for name, cell in ctx.cells:
    match = re.match(r"g_decoder\[(\d+)\]\.", name)
    if match:
        d = int(match.group(1))
        ctx.constrainCellToRegion(name, f"decoder_{d}")
        held[d] += 1

if min(held.values()) == 0:
    raise RuntimeError(f"floorplan: a decoder region holds no cell: {held}")
print("floorplan: cells held per decoder region:", held)
