#!/usr/bin/env python3

import argparse
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F"

# Instance name patterns of receiver_top, first match wins
GROUPS = [
    ("decoder array", r"g_decoder"),
    ("dispatcher", r"u_dispatch"),
    ("parser", r"u_parser|u_token_fifo|u_release_sync"),
    ("merge", r"u_merge|u_tick"),
    ("receive ports", r"g_rx\w*|u_rx_[ab]_io|rgmii_[ab]_rx\w*"),
    ("bridges", r"u_bridge_[ab]"),
    ("SRAM A", r"u_sram_a|sram_a_\w+"),
    ("SRAM B", r"u_sram_b|sram_b_\w+"),
    ("wavelet", r"u_idwt|u_tile_job_fifo|u_return_fifo"),
    ("frame and video", r"u_frame_seq|u_line_fifo|u_video\w*|u_raster_ready|u_frame_s\w+|vid_\w+"),
    ("status replies", r"u_tx\w*|g_tx_port|rgmii_[ab]_tx\w*"),
    ("register bus", r"u_reg_bus|u_log_merge|u_\w+_mirror|u_\w+_events|u_irq_\w+|g_link|spi_\w+|irq_n"
                     r"|phy_[ab]_\w+|flash_\w+|led|u_flash_clock"),
    ("clocks and resets", r"u_clock_reset|ref_clk|reset_n"),
]
OTHER = "other"

PALETTE = [
    (230, 57, 70), (69, 123, 157), (244, 162, 97), (42, 157, 143), (233, 196, 106),
    (131, 56, 236), (255, 0, 110), (58, 134, 255), (106, 153, 78), (188, 108, 37),
    (0, 180, 216), (255, 183, 3), (40, 40, 120), (185, 185, 185),
]
BACKGROUND = (250, 250, 250)
EMPTY = (228, 228, 228)
TEXT = (30, 30, 30)
BANK_SHADES = [(70, 70, 70), (150, 150, 150)]

# 3 x 5 glyphs, one row per three bits, top row first
FONT = {
    "A": "010101111101101", "B": "110101110101110", "C": "011100100100011", "D": "110101101101110",
    "E": "111100110100111", "F": "111100110100100", "G": "011100101101011", "H": "101101111101101",
    "I": "111010010010111", "J": "001001001101010", "K": "101101110101101", "L": "100100100100111",
    "M": "101111111101101", "N": "110101101101101", "O": "010101101101010", "P": "110101110100100",
    "Q": "010101101110011", "R": "110101110101101", "S": "011100010001110", "T": "111010010010010",
    "U": "101101101101111", "V": "101101101101010", "W": "101101111111101", "X": "101101010101101",
    "Y": "101101010010010", "Z": "111001010100111", "0": "111101101101111", "1": "010110010010111",
    "2": "110001010100111", "3": "110001010001110", "4": "101101111001001", "5": "111100110001110",
    "6": "011100111101111", "7": "111001010010010", "8": "111101111101111", "9": "111101111001110",
    " ": "000000000000000", "-": "000000111000000", ",": "000000000010100", "(": "010100100100010",
    ")": "010001001001010", ".": "000000000000010",
}


class PlacementError(Exception):
    pass


class Canvas:
    def __init__(self, width, height, colour):
        self.width, self.height = width, height
        self.colours = [colour]
        self.pixels = bytearray(width * height)

    def index(self, colour):
        if colour not in self.colours:
            self.colours.append(colour)
        return self.colours.index(colour)

    def box(self, x, y, width, height, colour):
        value = self.index(colour)
        for row in range(max(y, 0), min(y + height, self.height)):
            start = row * self.width
            self.pixels[start + max(x, 0):start + min(x + width, self.width)] = \
                bytes([value]) * max(0, min(x + width, self.width) - max(x, 0))

    def text(self, x, y, string, colour, scale=2):
        for character in string.upper():
            glyph = FONT.get(character, FONT[" "])
            for bit, value in enumerate(glyph):
                if value == "1":
                    self.box(x + (bit % 3) * scale, y + (bit // 3) * scale, scale, scale, colour)
            x += 4 * scale

    def png(self):
        if len(self.colours) > 256:
            raise PlacementError("more than 256 colours")
        rows = b"".join(b"\x00" + bytes(self.pixels[r * self.width:(r + 1) * self.width])
                        for r in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)
        palette = b"".join(bytes(colour) for colour in self.colours)
        return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette)
                + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def group_of(name):
    base = re.split(r"[\[$]", name.split(".", 1)[0])[0]
    for label, pattern in GROUPS:
        if re.fullmatch(pattern, base):
            return label
    return None


def read_design(path):
    design = json.load(open(path))
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise PlacementError(f"{path}: expected one flattened module, found {len(modules)}")
    module = next(iter(modules.values()))
    cells = module.get("cells", {})
    placed = {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            continue
        match = re.fullmatch(r"X(\d+)/Y(\d+)/(\w+)(?:\.\w+)?", bel)
        if not match:
            raise PlacementError(f"{path}: bel of {name} not understood: {bel}")
        placed[name] = (int(match.group(1)), int(match.group(2)), match.group(3), cell.get("type", ""))
    if not placed:
        raise PlacementError(f"{path}: no cell has NEXTPNR_BEL, write the JSON with nextpnr --write")
    return cells, module.get("netnames", {}), placed


def assign_groups(cells, netnames, placed):
    groups = {name: group_of(name) for name in placed}

    # UNNAMED CELLS BY THEIR NETS
    net_groups = defaultdict(Counter)
    for net, info in netnames.items():
        label = group_of(net)
        if label:
            for bit in info.get("bits", []):
                net_groups[bit][label] += 1
    pins = {}
    for name in placed:
        bits = [bit for values in cells[name].get("connections", {}).values() for bit in values
                if isinstance(bit, int)]
        pins[name] = bits
        if groups[name] is None:
            votes = Counter()
            for bit in bits:
                votes.update(net_groups.get(bit, {}))
            if votes:
                groups[name] = votes.most_common(1)[0][0]

    # THEN BY THEIR NEIGHBOURS, SKIPPING CLOCK AND RESET FANOUTS
    users = defaultdict(list)
    for name, bits in pins.items():
        for bit in bits:
            users[bit].append(name)
    for _ in range(4):
        changed = False
        for name in placed:
            if groups[name] is not None:
                continue
            votes = Counter()
            for bit in pins[name]:
                if len(users[bit]) > 64:
                    continue
                votes.update(groups[other] for other in users[bit] if groups[other])
            if votes:
                groups[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break
    return {name: label or OTHER for name, label in groups.items()}


def read_banks(database):
    metadata = json.load(open(f"{database}/iodb.json"))["pio_metadata"]
    banks = defaultdict(set)
    for pio in metadata:
        banks[pio["bank"]].add((pio["col"], pio["row"]))
    return banks


def draw(placed, groups, banks, scale):
    columns = max(x for x, _, _, _ in placed.values()) + 1
    rows = max(y for _, y, _, _ in placed.values()) + 1
    for sites in banks.values():
        columns = max(columns, max(x for x, _ in sites) + 1)
        rows = max(rows, max(y for _, y in sites) + 1)

    labels = [label for label, _ in GROUPS] + [OTHER]
    counts = Counter(groups.values())
    shown = [label for label in labels if counts[label]]
    colour = {label: PALETTE[labels.index(label) % len(PALETTE)] for label in labels}

    margin = 14
    legend_width = 200
    width = margin * 2 + columns * scale + legend_width
    height = max(margin * 2 + rows * scale, margin + 22 * len(shown) + 40)
    canvas = Canvas(width, height, BACKGROUND)
    canvas.box(margin, margin, columns * scale, rows * scale, EMPTY)

    # BANKS ON THE EDGE
    for bank, sites in sorted(banks.items()):
        shade = BANK_SHADES[bank % 2]
        for x, y in sites:
            canvas.box(margin + x * scale, margin + y * scale, scale, scale, shade)
        xs = [x for x, _ in sites]
        ys = [y for _, y in sites]
        cx = margin + (min(xs) + max(xs)) * scale // 2
        cy = margin + (min(ys) + max(ys)) * scale // 2
        if min(ys) == 0 and max(ys) == 0:
            cy = margin - 12
        elif min(ys) == rows - 1:
            cy = margin + rows * scale + 2
        elif min(xs) == 0:
            cx = margin - 12
        else:
            cx = margin + columns * scale + 2
        canvas.text(cx, cy, str(bank), TEXT)

    # CELLS, ONE QUARTER OF A TILE PER SLICE
    quarter = max(scale // 2, 1)
    offsets = {"SLICEA": (0, 0), "SLICEB": (1, 0), "SLICEC": (0, 1), "SLICED": (1, 1)}
    tiles = defaultdict(Counter)
    for name, (x, y, bel, _) in placed.items():
        tiles[(x, y, offsets.get(bel))][groups[name]] += 1
    for (x, y, offset), votes in tiles.items():
        label = votes.most_common(1)[0][0]
        if offset is None:
            canvas.box(margin + x * scale, margin + y * scale, scale, scale, colour[label])
        else:
            canvas.box(margin + x * scale + offset[0] * quarter, margin + y * scale + offset[1] * quarter,
                       quarter, quarter, colour[label])

    # LEGEND
    left = margin * 2 + columns * scale
    top = margin
    for label in shown:
        canvas.box(left, top, 12, 12, colour[label])
        canvas.text(left + 18, top + 1, f"{label} {counts[label]}", TEXT)
        top += 22
    canvas.text(left, top + 6, "BANKS GREY", TEXT)
    return canvas, counts


def main():
    parser = argparse.ArgumentParser(description="Draw the placement of a routed nextpnr-ecp5 netlist.")
    parser.add_argument("routed", help="JSON written by nextpnr-ecp5 --write")
    parser.add_argument("output", help="PNG file")
    parser.add_argument("--database", default=DATABASE)
    parser.add_argument("--scale", type=int, default=4, help="pixels per tile")
    parser.add_argument("--limit", type=int, default=100_000, help="largest PNG in bytes")
    args = parser.parse_args()

    try:
        cells, netnames, placed = read_design(args.routed)
        groups = assign_groups(cells, netnames, placed)
        canvas, counts = draw(placed, groups, read_banks(args.database), args.scale)
        data = canvas.png()
    except (OSError, ValueError, KeyError, PlacementError) as error:
        print(f"placement_png: {error}", file=sys.stderr)
        return 1
    if len(data) > args.limit:
        print(f"placement_png: image is {len(data)} bytes, above {args.limit}", file=sys.stderr)
        return 1
    open(args.output, "wb").write(data)
    for label, count in counts.most_common():
        print(f"{label:20s} {count:7d}")
    print(f"placement_png: {len(placed)} cells, {len(data)} bytes written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
