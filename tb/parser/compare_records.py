#!/usr/bin/env python3
import subprocess
import sys


def model_records(tool, codestream, lose, parity, flips):
    cmd = [tool, codestream]
    for s in lose:
        cmd += ["--lose", str(s)]
    for o in parity:
        cmd += ["--parity", str(o)]
    for o in flips:
        cmd += ["--flip", str(o)]
    run = subprocess.run(cmd, capture_output=True, text=True)
    if run.returncode not in (0, 3):
        sys.exit(f"{tool} failed: {run.stderr.strip()}")
    blocks = {}
    tile = None
    for line in run.stdout.splitlines():
        words = line.split()
        if words[0] == "tile":
            tile = int(words[1])
        elif words[0] == "block" and words[2] != "lost":
            c = int(words[1])
            at = words.index("lengths")
            end = words.index("cycles")
            lengths = [(int(w.endswith("e")), int(w.rstrip("e"))) for w in words[at + 1:end]]
            blocks[(tile, c)] = (int(words[3]), int(words[5]), int(words[7]), lengths)
    return blocks


def rtl_records(log, first_seq):
    blocks = {}
    for line in open(log):
        words = line.split()
        if words[0] != "block":
            continue
        entry, c, seq, addr, n, zbp = (int(w) for w in words[1:7])
        offset = (seq - first_seq) * 1448 + (addr & 2047)
        lengths = [tuple(int(v) for v in w.split(":")) for w in words[7:]]
        blocks[(entry, c)] = (n, zbp, offset, lengths)
    return blocks


def main():
    prefix, tool, codestream = sys.argv[1:4]
    lose = [int(x) for x in sys.argv[4].split(",") if x] if len(sys.argv) > 4 else []
    parity = []
    if len(sys.argv) > 5:
        for item in (x for x in sys.argv[5].split(",") if x):
            s, o = item.split(":")
            parity.append(int(s) * 1448 + int(o))
    flips = [int(x) for x in sys.argv[6].split(",") if x] if len(sys.argv) > 6 else []
    want = model_records(tool, codestream, lose, parity, flips)
    have = rtl_records(prefix + ".log", 0)
    passed = failed = 0
    for key in sorted(set(want) | set(have)):
        w, h = want.get(key), have.get(key)
        if w == h:
            passed += 1
            continue
        failed += 1
        if failed <= 8:
            print(f"MISMATCH tile {key[0]} block {key[1]}: model {w} rtl {h}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or passed == 0 else 0)


if __name__ == "__main__":
    main()
