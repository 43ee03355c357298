#!/usr/bin/env python3
import sys


def read(path):
    lines = {}
    with open(path) as f:
        for line in f:
            words = line.split()
            if words:
                lines.setdefault(words[0], []).append(words[1:])
    return lines


def main():
    expect = read(sys.argv[1] + ".expect")
    log = read(sys.argv[1] + ".log")
    passed = failed = 0

    def check(name, want, got):
        nonlocal passed, failed
        if want == got:
            passed += 1
        else:
            failed += 1
            if failed <= 10:
                print(f"MISMATCH {name}: expected {want} got {got}")

    check("counters", expect.get("counters"), log.get("counters"))
    tiles = expect.get("tile", [])
    closes = log.get("close", [])
    jobs = log.get("job", [])
    check("tile count", len(tiles), len(closes))
    check("job count", len(tiles), len(jobs))
    for i, t in enumerate(tiles):
        frame, tile, wide, high, lost, damaged, header, last, loss = t
        if i < len(closes):
            check(f"close {i}", [frame, tile, wide, high, header, last, loss], closes[i])
        if i < len(jobs):
            check(f"job {i}", [frame, tile, wide, high, lost, damaged, "0",
                               str(bin(int(lost)).count("1")), last, loss], jobs[i])
    blocks = expect.get("block", [])
    got = log.get("block", [])
    check("block count", len(blocks), len(got))
    for i, (want, have) in enumerate(zip(blocks, got)):
        check(f"block {i}", want, have)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or passed == 0 else 0)


if __name__ == "__main__":
    main()
