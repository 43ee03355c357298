#!/usr/bin/env python3

import argparse
import re
import sys

# The device of the requirements, as nextpnr-ecp5 names it
DEVICE_OPTIONS = {"--85k": None, "--package": "CABGA381", "--speed": "8"}

# ref_clk only feeds the PLLs and sram_rd_clk only the capture registers,
# whose transfer is judged by the crossing limit, so neither needs a target.
UNTARGETED = {"ref_clk", "sram_rd_clk"}


def commands(path, program):
    """Every invocation of program in a shell script, continuation lines joined."""
    text = re.sub(r"\\\n", " ", open(path).read())
    found = []
    for line in text.splitlines():
        code = line.split("#", 1)[0].strip()
        # An environment assignment may come first (VAR=value program ...)
        code = re.sub(r"^(\w+=\S*\s+)+", "", code)
        if re.match(rf"{re.escape(program)}\s", code):
            found.append(code)
    return found


def variables(path):
    """Plain assignments of a shell script (name=value on a line of its own)."""
    found = {}
    for line in open(path):
        m = re.fullmatch(r"(\w+)=(\S+)", line.strip())
        if m:
            found[m.group(1)] = m.group(2).strip("'\"")
    return found


def note_clocks(path, faults):
    text = open(path).read()
    start = text.find("\nClocks\n------")
    end = text.find("\n---", start + 16)
    end = text.rfind("\n", start, end) if end > 0 else len(text)
    if start < 0:
        faults.append(f"{path}: section 'Clocks' not found")
        return {}
    clocks = {}
    for block in re.split(r"\n   \* - ", text[start:end])[1:]:
        cells = [c.strip() for c in re.split(r"\n     - ", block)]
        if len(cells) < 3 or cells[0] == "Clock":
            continue
        frequency = re.match(r"([\d.]+)\s*MHz", cells[1])
        if not frequency:
            faults.append(f"{path}: clock row not understood: {cells[:2]}")
            continue
        for name in re.findall(r"``(\w+)``", cells[0]) + re.findall(r"``(\w+)``", cells[2]):
            clocks[name] = float(frequency.group(1))
    if not clocks:
        faults.append(f"{path}: no clock rows found")
    return clocks


def lpf_frequencies(path, faults):
    frequencies = {}
    for number, line in enumerate(open(path), 1):
        m = re.match(r'\s*FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s+MHZ\s*;', line)
        if m:
            frequencies[m.group(1)] = float(m.group(2))
        elif re.match(r"\s*FREQUENCY\b", line):
            faults.append(f"{path}:{number}: FREQUENCY line not understood")
    if not frequencies:
        faults.append(f"{path}: no FREQUENCY lines")
    return frequencies


def main():
    parser = argparse.ArgumentParser(description="Check the clock targets and device options of the flow "
                                                 "against the constraint file and the interface note.")
    parser.add_argument("--pnr", default="flow/pnr.sh")
    parser.add_argument("--ooc", default="flow/ooc.sh")
    parser.add_argument("--lpf", default="constraints/receiver.lpf")
    parser.add_argument("--interface", default="doc/interface.rst")
    args = parser.parse_args()

    faults = []
    clocks = note_clocks(args.interface, faults)
    frequencies = lpf_frequencies(args.lpf, faults)

    # CONSTRAINTS AGAINST THE NOTE
    for name, value in sorted(frequencies.items()):
        if name not in clocks:
            faults.append(f"{args.lpf}: FREQUENCY on {name}, which the interface note does not list")
        elif abs(value - clocks[name]) > 0.001:
            faults.append(f"{args.lpf}: {name} at {value:g} MHz, the interface note gives {clocks[name]:g}")

    # PLACE AND ROUTE
    pnr = commands(args.pnr, "nextpnr-ecp5")
    summaries = [c for c in commands(args.pnr, "python3") if "timing_report.py" in c]
    placed = [c for c in pnr if "--pack-only" not in c]
    if len(placed) != 1:
        faults.append(f"{args.pnr}: {len(placed)} nextpnr-ecp5 place-and-route commands, 1 expected")
    if len(summaries) != 1:
        faults.append(f"{args.pnr}: {len(summaries)} timing_report.py commands, 1 expected")
    for command in pnr:
        if not re.search(r"--lpf\s+constraints/receiver\.lpf(\s|$)", command):
            faults.append(f"{args.pnr}: nextpnr-ecp5 without --lpf constraints/receiver.lpf")
        if "--timing-allow-fail" in command or "--ignore-loops" in command:
            faults.append(f"{args.pnr}: nextpnr-ecp5 with an allow-fail option")
    targets = {}
    assigned = variables(args.pnr)
    for command in summaries:
        m = re.search(r"--targets\s+(\S+)", command)
        if not m:
            faults.append(f"{args.pnr}: timing_report.py without --targets")
            continue
        value = m.group(1)
        name = re.fullmatch(r'"?\$\{?(\w+)\}?"?', value)
        if name:
            if name.group(1) not in assigned:
                faults.append(f"{args.pnr}: --targets {value} is not assigned in the script")
                continue
            value = assigned[name.group(1)]
        for item in value.split(","):
            pair = re.fullmatch(r"(\w+)=([\d.]+)", item)
            if not pair:
                faults.append(f"{args.pnr}: target '{item}' not understood")
                continue
            targets[pair.group(1)] = float(pair.group(2))
    for name, value in sorted(targets.items()):
        expected = clocks.get(name, frequencies.get(name))
        if expected is None:
            faults.append(f"{args.pnr}: target for {name}, which has no frequency in the note or the constraints")
        elif abs(value - expected) > 0.001:
            faults.append(f"{args.pnr}: target {name}={value:g}, the clock runs at {expected:g} MHz")
    for name in sorted(set(frequencies) - set(targets) - UNTARGETED):
        faults.append(f"{args.pnr}: no target for {name}")

    # DEVICE
    for path in (args.pnr, args.ooc):
        found = commands(path, "nextpnr-ecp5")
        if not found:
            faults.append(f"{path}: no nextpnr-ecp5 command")
        for command in found:
            for option, value in DEVICE_OPTIONS.items():
                pattern = rf"{re.escape(option)}(\s|$)" if value is None else rf"{re.escape(option)}\s+{value}(\s|$)"
                if not re.search(pattern, command):
                    faults.append(f"{path}: nextpnr-ecp5 without {option} {value or ''}".rstrip())

    for name, value in sorted(targets.items()):
        print(f"target {name:14s} {value:9g} MHz")
    for fault in faults:
        print(f"FAULT: {fault}")
    print(f"check_flow: {len(frequencies)} constrained clocks, {len(targets)} targets, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
