#!/usr/bin/env python3
import subprocess
import sys


def main():
    prefix, tool = sys.argv[1], sys.argv[2]
    model = subprocess.run([tool, prefix], capture_output=True, text=True)
    if model.returncode != 0:
        print(model.stderr.strip())
        print("0 passed, 1 failed")
        sys.exit(1)
    want_tiles, want_counters = [], None
    for line in model.stdout.splitlines():
        words = line.split()
        if words[0] == "tile":
            want_tiles.append(words[1:])
        elif words[0] == "counters":
            want_counters = words[1:]
    closes, jobs, counters = [], [], None
    with open(prefix + ".log") as f:
        for line in f:
            words = line.split()
            if words[0] == "close":
                closes.append(words[1:])
            elif words[0] == "job":
                jobs.append(words[1:])
            elif words[0] == "counters":
                counters = words[1:]
    got = []
    for close, job in zip(closes, jobs):
        frame, tile, wide, high, header, last, loss = close
        got.append([frame, tile, wide, high, job[4], header, last, loss])
    passed = failed = 0
    for name, want, have in [("counters", want_counters, counters),
                             ("tile count", len(want_tiles), len(got))]:
        if want == have:
            passed += 1
        else:
            failed += 1
            print(f"MISMATCH {name}: model {want} rtl {have}")
    for i, (want, have) in enumerate(zip(want_tiles, got)):
        if want == have:
            passed += 1
        else:
            failed += 1
            if failed <= 10:
                print(f"MISMATCH tile {i}: model {want} rtl {have}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or passed == 0 else 0)


if __name__ == "__main__":
    main()
