#!/usr/bin/env python3

import json
import sys


def main():
    runs = {}
    for path in sys.argv[1:]:
        try:
            runs[path] = json.load(open(path))["fmax"]
        except (OSError, ValueError, KeyError) as error:
            print(f"seed_table: {path}: {error}")
            runs[path] = None
    clocks = sorted({clock for fmax in runs.values() if fmax for clock in fmax})
    names = [path.split("/")[-2] for path in runs]
    print(f"{'clock':36s}" + "".join(f"{name:>12s}" for name in names) + f"{'target':>10s}")
    missing = 0
    for clock in clocks:
        row = f"{clock:36s}"
        target = None
        for fmax in runs.values():
            if fmax is None or clock not in fmax:
                row += f"{'-':>12s}"
                missing += 1
                continue
            target = fmax[clock]["constraint"]
            mark = "" if fmax[clock]["achieved"] >= target else "*"
            row += f"{fmax[clock]['achieved']:11.1f}{mark or ' '}"
        print(row + f"{target:10.2f}")
    print("* below target, - no result")
    return 1 if missing or any(fmax is None for fmax in runs.values()) else 0


if __name__ == "__main__":
    sys.exit(main())
