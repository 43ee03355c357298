#!/usr/bin/env python3

import argparse
import collections
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("--info", default="build/bench/coverage/merged.info")
    parser.add_argument("data", nargs="+")
    args = parser.parse_args()

    data = [path for path in args.data if os.path.isfile(path)]
    if not data:
        sys.exit("line_coverage: FAIL, no coverage data files")
    subprocess.run(["verilator_coverage", "--write-info", args.info] + data, check=True,
                   stdout=subprocess.DEVNULL)

    lines = collections.defaultdict(dict)
    source = None
    with open(args.info) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("SF:"):
                source = os.path.relpath(line[3:])
            elif line.startswith("DA:") and source:
                number, count = line[3:].split(",")[:2]
                number = int(number)
                lines[source][number] = max(lines[source].get(number, 0), int(count))

    folders = collections.defaultdict(lambda: [0, 0])
    for source, counts in lines.items():
        if not source.startswith("rtl/"):
            continue
        folder = os.path.dirname(source)
        folders[folder][0] += sum(1 for count in counts.values() if count > 0)
        folders[folder][1] += len(counts)
    if not folders:
        sys.exit("line_coverage: FAIL, no line of rtl/ in the coverage data")

    print(f"{'folder':<16} {'lines hit':>10} {'lines':>8} {'coverage':>9}")
    for folder in sorted(folders):
        hit, total = folders[folder]
        print(f"{folder:<16} {hit:>10} {total:>8} {100.0 * hit / total:>8.1f}%")
    hit = sum(value[0] for value in folders.values())
    total = sum(value[1] for value in folders.values())
    share = 100.0 * hit / total
    verdict = "PASS" if share >= args.target else "FAIL"
    print(f"{verdict} line coverage of rtl/: {hit} of {total} lines, {share:.1f}% (target {args.target:.0f}%), "
          f"{len(data)} runs")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
