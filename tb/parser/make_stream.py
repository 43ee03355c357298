#!/usr/bin/env python3
import argparse
import random

SLOT = 1448
BANDS = [[("LL", 1)], [("HL", 1), ("LH", 1), ("HH", 1)], [("HL", 1), ("LH", 1), ("HH", 1)],
         [("HL", 4), ("LH", 4), ("HH", 4)]]
MB = {"LL": 13, "HL": 14, "LH": 14, "HH": 15}
MOST_PLANES = 14
BASE = [0, 1, 4, 7]


class BitWriter:
    def __init__(self):
        self.out = bytearray()
        self.acc = 0
        self.count = 0
        self.capacity = 8

    def bit(self, b):
        self.acc = (self.acc << 1) | b
        self.count += 1
        if self.count == self.capacity:
            self._emit()

    def bits(self, value, n):
        for i in range(n - 1, -1, -1):
            self.bit((value >> i) & 1)

    def _emit(self):
        byte = self.acc << (8 - self.capacity) >> (8 - self.capacity)
        self.out.append(byte)
        self.capacity = 7 if byte == 0xFF else 8
        self.acc = 0
        self.count = 0

    def flush(self):
        if self.count:
            self.acc <<= self.capacity - self.count
            self.count = self.capacity
            self._emit()
        if self.out and self.out[-1] == 0xFF:
            self.out.append(0)
        return bytes(self.out)


class TagTree:
    """Two-level tree for 2 x 2 leaves, or a single node."""

    def __init__(self, values):
        self.leaves = list(values)
        self.four = len(values) == 4
        self.root_value = min(values)
        self.root_low = 0
        self.root_known = False
        self.leaf_low = [0] * len(values)
        self.leaf_known = [False] * len(values)

    def encode(self, w, leaf, threshold):
        low = 0
        if self.four:
            low = max(low, self.root_low)
            while low < threshold:
                if low >= self.root_value:
                    if not self.root_known:
                        w.bit(1)
                        self.root_known = True
                    break
                w.bit(0)
                low += 1
            self.root_low = low
        low = max(low, self.leaf_low[leaf])
        value = self.leaves[leaf]
        while low < threshold:
            if low >= value:
                if not self.leaf_known[leaf]:
                    w.bit(1)
                    self.leaf_known[leaf] = True
                break
            w.bit(0)
            low += 1
        self.leaf_low[leaf] = low


def passes_code(w, n):
    if n == 1:
        w.bit(0)
    elif n == 2:
        w.bits(0b10, 2)
    elif n <= 5:
        w.bits(0b11, 2)
        w.bits(n - 3, 2)
    elif n <= 36:
        w.bits(0b1111, 4)
        w.bits(n - 6, 5)
    else:
        w.bits(0b1111, 4)
        w.bits(31, 5)
        w.bits(n - 37, 7)


def random_block(rng, band, args):
    mb = MB[band]
    if rng.random() > args.include:
        return None
    zbp = max(mb - MOST_PLANES, min(mb - 1, int(rng.expovariate(0.5))))
    if args.full_hh and band == "HH" and rng.random() < 0.2:
        zbp = 0
    maxp = 3 * (mb - zbp) - 2
    passes = rng.randint(1, maxp)
    lengths = []
    for _ in range(passes):
        r = rng.random()
        if r < 0.1:
            lengths.append(0)
        elif r < 0.97:
            lengths.append(rng.randint(1, args.max_length))
        else:
            lengths.append(rng.randint(1000, 3500))
    return {"zbp": zbp, "lengths": lengths}


def make_packet(rng, r, args):
    """Return (header bytes, body bytes, blocks in packet order)."""
    blocks = []
    for band, count in BANDS[r]:
        for _ in range(count):
            blocks.append((band, random_block(rng, band, args)))
    w = BitWriter()
    empty = all(b is None for _, b in blocks) and rng.random() < 0.7
    if empty:
        w.bit(0)
    else:
        w.bit(1)
        index = 0
        for band, count in BANDS[r]:
            group = blocks[index:index + count]
            incl = TagTree([0 if b is not None else 1 for _, b in group])
            zero = TagTree([b["zbp"] if b is not None else 99 for _, b in group])
            for k, (_, b) in enumerate(group):
                incl.encode(w, k, 1)
                if b is None:
                    continue
                zero.encode(w, k, 999)
                passes_code(w, len(b["lengths"]))
                lblock = 3
                while max(b["lengths"]) >= (1 << lblock):
                    lblock += 1
                w.bits((1 << (lblock - 3)) - 1, lblock - 3)
                w.bit(0)
                for length in b["lengths"]:
                    w.bits(length, lblock)
            index += count
    header = w.flush()
    body = bytearray()
    for _, b in blocks:
        if b is not None:
            for length in b["lengths"]:
                body += body_bytes(rng, length, args)
    return header, bytes(body), blocks


def body_bytes(rng, n, args):
    out = bytearray(rng.randrange(0, 0xFF) for _ in range(n))
    if args.fake_markers and n > 12 and rng.random() < 0.3:
        pos = rng.randrange(0, n - 8)
        fake = rng.choice([b"\xff\x91\x00\x04\x00\x01", b"\xff\x90\x00\x0a", b"\xff\x4f\xff\x51",
                           b"\xff\xd9", b"\xff\x92"])
        out[pos:pos + len(fake)] = fake
    return bytes(out)


def main_header(width, height, guard_bits=2):
    h = bytearray(b"\xff\x4f\xff\x51\x00\x29\x00\x00")
    h += width.to_bytes(4, "big") + height.to_bytes(4, "big")
    h += bytes(8) + (256).to_bytes(4, "big") + (256).to_bytes(4, "big") + bytes(8)
    h += b"\x00\x01\x0b\x01\x01"
    h += bytes([0xFF, 0x52, 0x00, 0x0C, 0x06, 0x00, 0x00, 0x01, 0x00, 0x03, 0x04, 0x04, 0x35, 0x01])
    h += bytes([0xFF, 0x5C, 0x00, 0x0D, guard_bits << 5, 0x60, 0x68, 0x68, 0x70, 0x68, 0x68, 0x70, 0x68, 0x68,
                0x70])
    assert len(h) == 74
    return bytes(h)


def make_frame(rng, args):
    """Return codestream bytes and a list of regions and packets with positions."""
    tiles_wide, tiles_high = args.width // 256, args.height // 256
    stream = bytearray(main_header(args.width, args.height, args.guard_bits))
    tiles = []
    for t in range(tiles_wide * tiles_high):
        tile = {"index": t, "start": len(stream), "packets": []}
        sot_at = len(stream)
        stream += b"\xff\x90\x00\x0a" + t.to_bytes(2, "big") + bytes(4) + b"\x00\x01\xff\x93"
        tile["sot"] = (sot_at, len(stream))
        for r in range(4):
            header, body, blocks = make_packet(rng, r, args)
            sop_at = len(stream)
            stream += b"\xff\x91\x00\x04" + r.to_bytes(2, "big") + header + b"\xff\x92"
            body_at = len(stream)
            stream += body
            tile["packets"].append({"r": r, "region": (sop_at, body_at), "body": body_at,
                                    "blocks": blocks})
        psot = len(stream) - sot_at
        stream[sot_at + 6:sot_at + 10] = psot.to_bytes(4, "big")
        tile["end"] = len(stream)
        tiles.append(tile)
    eoc_at = len(stream)
    stream += b"\xff\xd9"
    return bytes(stream), tiles, eoc_at, (tiles_wide, tiles_high)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, default=512)
    parser.add_argument("--height", type=int, default=256)
    parser.add_argument("--frames", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--first-sequence", type=int, default=0)
    parser.add_argument("--include", type=float, default=0.9)
    parser.add_argument("--max-length", type=int, default=300)
    parser.add_argument("--fake-markers", action="store_true")
    parser.add_argument("--guard-bits", type=int, default=2,
                        help="Sqcd guard bits; the profile has 2, any other makes a header error "
                             "and the .expect file is then not valid")
    parser.add_argument("--full-hh", action="store_true",
                        help="some HH blocks code all 15 planes, which the profile refuses; "
                             "the .expect file is then not valid")
    parser.add_argument("--lose", type=str, default="", help="comma list of slot indices to lose")
    parser.add_argument("--parity", type=str, default="", help="comma list of slot:offset")
    parser.add_argument("--lose-before-tile", type=str, default="",
                        help="comma list of frame:tile, lose the slot with the byte before its SOT")
    parser.add_argument("--lose-before-eoc", type=str, default="",
                        help="comma list of frames, lose the slot with the byte before EOC")
    parser.add_argument("--frame-end", action="store_true", help="frame end token after each frame")
    parser.add_argument("--corrupt", type=int, default=0,
                        help="bits to flip in marker segments and packet headers per frame; "
                             "the .expect file is then not valid")
    parser.add_argument("--codestream", type=str, default="",
                        help="use this codestream for every frame; only the tokens are then valid")
    parser.add_argument("--restart-at", type=int, default=-1,
                        help="stream end before this slot index, the rest of that frame is not sent "
                             "and the next frame comes with new sequence and frame numbers")
    parser.add_argument("--flip", type=str, default="",
                        help="comma list of frame byte offsets whose bit 0 is flipped in every frame")
    parser.add_argument("--out", default="stream")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    lose = {int(x) for x in args.lose.split(",") if x}
    parity = {}
    for item in (x for x in args.parity.split(",") if x):
        s, o = item.split(":")
        parity.setdefault(int(s), set()).add(int(o))

    tokens = []
    offsets = []
    payload = bytearray()
    expect_tiles = []
    expect_blocks = []
    counters = {"resyncs": 0, "header_errors": 0}
    seq = args.first_sequence
    slot_index = 0
    tile_counter = 0

    frame_base = 0
    for frame_count in range(args.frames):
        frame = frame_count + frame_base
        stream, tiles, eoc_at, grid = make_frame(rng, args)
        if args.codestream:
            stream = open(args.codestream, "rb").read()
            tiles = []
            at = stream.find(b"\xff\x90\x00\x0a")
            while at >= 0:
                tiles.append({"index": len(tiles), "start": at, "sot": (at, at + 14), "packets": []})
                at = stream.find(b"\xff\x90\x00\x0a", at + 14)
            eoc_at = len(stream) - 2
            at = stream.find(b"\xff\x91\x00\x04")
            while at >= 0:
                eph = stream.find(b"\xff\x92", at)
                owner = [t for t in tiles if t["start"] < at][-1]
                owner["packets"].append({"r": stream[at + 5], "region": (at, eph + 2),
                                         "body": eph + 2, "blocks": []})
                at = stream.find(b"\xff\x91\x00\x04", eph)
        if args.flip:
            stream = bytearray(stream)
            for where in (int(x) for x in args.flip.split(",") if x):
                stream[where] ^= 1
            stream = bytes(stream)
        if args.corrupt:
            places = []
            for t in tiles:
                places += range(*t["sot"])
                for p in t["packets"]:
                    places += range(*p["region"])
            stream = bytearray(stream)
            for _ in range(args.corrupt):
                where = rng.choice(places)
                bit = rng.randrange(8)
                stream[where] ^= 1 << bit
                kind = "sot" if any(a <= where < b for a, b in (t["sot"] for t in tiles)) else "packet"
                print(f"frame {frame} byte {where} bit {bit} in {kind}")
            stream = bytes(stream)
        first_seq = seq
        first_index = slot_index
        nslots = (len(stream) + SLOT - 1) // SLOT
        for item in (x for x in args.lose_before_tile.split(",") if x):
            f, t = (int(v) for v in item.split(":"))
            if f == frame:
                lose.add(first_index + (tiles[t]["sot"][0] - 1) // SLOT)
        if str(frame) in args.lose_before_eoc.split(","):
            lose.add(first_index + (eoc_at - 1) // SLOT)
        lost_ranges = []
        erased = set()
        cut = False
        for k in range(nslots):
            if first_index + k == args.restart_at:
                tokens.append((3, seq, 0, 0, 0, 0, 0, 0, [], -1))
                offsets.append(0)
                cut = True
                break
            start = k * SLOT
            data = stream[start:start + SLOT]
            byte0_tile = 0
            for t in tiles:
                if t["start"] <= start:
                    byte0_tile = t["index"]
            index = first_index + k
            if index in lose:
                tokens.append((1, seq, seq % 1024, 0, 0, 0, 0, 0, [], -1))
                offsets.append(start)
                lost_ranges.append((start, start + SLOT))
                erased.update(range(start, min(start + SLOT, len(stream))))
            else:
                bad = sorted(parity.get(index, ()))
                erased.update(start + o for o in bad if o < len(data))
                tokens.append((0, seq, seq % 1024, len(data), int(k == 0), int(k == nslots - 1),
                               frame, byte0_tile, bad, len(payload)))
                offsets.append(start)
                payload += data
            seq += 1
        slot_index += nslots
        if cut:
            seq += 3_000_000
            frame_base += 1000
            continue
        if args.frame_end:
            tokens.append((2, 0, 0, 0, 0, 0, frame, 0, [], -1))
            offsets.append(0)

        def touched(a, b):
            return any(i in erased for i in range(a, b))

        def lost_touch(a, b):
            return any(x < b and a < y for x, y in lost_ranges)

        def address(g):
            s = first_seq + g // SLOT
            return s, (s % 1024) * 2048 + g % SLOT

        def byte0_tile(g):
            start = (g // SLOT) * SLOT
            tile = 0
            for t in tiles:
                if t["start"] <= start:
                    tile = t["index"]
            return tile

        # walk the regions in stream order as the parser meets them
        state = {"scanning": False, "open": None, "next": 0, "nsop": -1,
                 "sot_slot": None, "sot_tile": None}
        flags = {}
        parsed = {}
        opened = set()

        def error(counted_header):
            if counted_header:
                counters["header_errors"] += 1
            counters["resyncs"] += 1
            state["scanning"] = True
            if state["open"] is not None:
                flags[state["open"]] = True

        def refused():
            counters["header_errors"] += 1

        def open_tile(t):
            state["open"] = t
            state["next"] = t + 1
            state["nsop"] = -1
            opened.add(t)

        if touched(0, 74):
            # a lost first slot means a frame break into a later slot
            if 0 in erased and first_index in lose:
                counters["resyncs"] += 1
                state["scanning"] = True
            else:
                print("warning: an erased main header byte is not modelled, .expect is not valid")
        for t in tiles:
            ti = t["index"]
            a, b = t["sot"]
            if touched(a, a + 4):
                if not state["scanning"]:
                    error(False)
            elif touched(a + 4, b):
                error(False)
            else:
                state["scanning"] = False
                state["sot_slot"] = t["sot"][0] // SLOT
                state["sot_tile"] = ti
                open_tile(ti)
            for p in t["packets"]:
                a, b = p["region"]
                if touched(a, a + 6):
                    if not state["scanning"]:
                        error(False)
                    continue
                if not state["scanning"]:
                    place = state["open"]
                elif state["sot_slot"] == a // SLOT:
                    place = state["sot_tile"]
                else:
                    place = byte0_tile(a)
                if place == state["open"]:
                    if p["r"] <= state["nsop"]:
                        refused()
                        continue
                elif place >= state["next"]:
                    open_tile(place)
                else:
                    refused()
                    continue
                state["scanning"] = False
                state["nsop"] = p["r"]
                if touched(a + 6, b):
                    error(False)
                    continue
                parsed.setdefault(place, []).append(p)
        if touched(eoc_at, eoc_at + 2) and not state["scanning"]:
            error(False)

        ntiles = grid[0] * grid[1]
        for ti in range(ntiles):
            entry = tile_counter % 128
            received = ti in opened
            mask = 0
            for p in parsed.get(ti, []):
                g = p["body"]
                for k, (band, blk) in enumerate(p["blocks"]):
                    c = BASE[p["r"]] + k
                    mask |= 1 << c
                    s, addr = address(g)
                    lengths = blk["lengths"] if blk else []
                    fields = []
                    for length in lengths:
                        fields.append((int(length > 0 and lost_touch(g, g + length)), length))
                        g += length
                    expect_blocks.append((entry, c, s, addr, blk["zbp"] if blk else 0, fields))
            lost_mask = (~mask) & 0x7FFFF
            header = int(flags.get(ti, False))
            last = int(ti == ntiles - 1)
            closed_by_loss = int(last and not received)
            damaged = int(header or lost_mask != 0)
            expect_tiles.append((frame, ti, grid[0], grid[1], lost_mask, damaged, header, last,
                                 closed_by_loss))
            tile_counter += 1

    with open(args.out + ".tokens", "w") as f:
        for kind, s, slot, length, first, last, frame, tile, bad, index in tokens:
            f.write(f"{kind} {s} {slot} {length} {first} {last} {frame} {tile} {index} {len(bad)}")
            for o in bad + [0] * (4 - len(bad)):
                f.write(f" {o}")
            f.write("\n")
        f.write(f"3 {seq} 0 0 0 0 0 0 0 0 0 0 0 0\n")
        f.write("9 0 0 0 0 0 0 0 0 0 0 0 0 0\n")
    with open(args.out + ".offsets", "w") as f:
        for offset in offsets + [0, 0]:
            f.write(f"{offset}\n")
    with open(args.out + ".payload", "w") as f:
        for byte in payload:
            f.write(f"{byte:02x}\n")
        if not payload:
            f.write("00\n")
    with open(args.out + ".expect", "w") as f:
        f.write(f"counters {counters['resyncs']} {counters['header_errors']}\n")
        for tile in expect_tiles:
            f.write("tile " + " ".join(str(x) for x in tile) + "\n")
        for entry, c, s, addr, zbp, fields in expect_blocks:
            f.write(f"block {entry} {c} {s} {addr} {len(fields)} {zbp}")
            for e, length in fields:
                f.write(f" {e}:{length}")
            f.write("\n")
    print(f"{len(tokens)} tokens, {len(payload)} payload bytes, {len(expect_tiles)} tiles, "
          f"{len(expect_blocks)} blocks")


if __name__ == "__main__":
    main()
