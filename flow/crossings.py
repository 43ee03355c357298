#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

SEQUENTIAL_INPUTS = ("DI", "M", "CE", "LSR")
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_COMB"}
MEMORY_READ = {"TRELLIS_DPR16X4": ("DO",)}

# Cells whose flip-flops may take a signal of another clock, and the kind of
# crossing each stands for. Everything else that samples another clock fails.
SYNCHRONIZERS = {
    "rtl/lib/sync_bit.sv": "synchronizer",
    "rtl/lib/sync_reset.sv": "reset synchronizer",
    "rtl/lib/pulse_sync.sv": "pulse synchronizer",
    "rtl/lib/handshake_sync.sv": "handshake",
    "rtl/lib/async_fifo.sv": "FIFO",
}


def fail(message):
    print(f"crossings: {message}", file=sys.stderr)
    sys.exit(2)


def file_of(src):
    return src.split("|")[0].split(":")[0]


def group_of(name):
    scope = name.rsplit(".", 1)[0] if "." in name else name
    return re.sub(r"(g_\w*sync)\[\d+\]", r"\1[*]", scope)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("delays", help="routed net delays written by flow/net_delays.py")
    parser.add_argument("netlist")
    parser.add_argument("--targets", required=True, help="clock=MHz,... as for timing_report.py")
    parser.add_argument("--related", default="",
                        help="from>to=ns,... clock pairs timed as one clock, with their limit")
    parser.add_argument("--all", action="store_true", help="print every crossing, not only groups")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        netlist = json.load(open(args.netlist))
    except (OSError, ValueError) as error:
        fail(str(error))
    if "critical_paths" not in report:
        fail(f"{args.report} has no critical paths")

    targets = {}
    for item in filter(None, args.targets.split(",")):
        name, value = item.split("=")
        targets[name] = 1000.0 / float(value)

    related = {}
    for item in filter(None, args.related.split(",")):
        pair, limit = item.split("=")
        related[tuple(pair.split(">"))] = float(limit)

    tops = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail("netlist has no single top module")
    top = tops[0]
    cells = top["cells"]

    # Flattening leaves a scope cell for every module instance, which tells
    # the module a flip-flop was written in.
    scopes = {}
    for cell_name, cell in cells.items():
        if cell["type"] == "$scopeinfo" and cell.get("parameters", {}).get("TYPE", "module") == "module":
            scopes[cell_name] = file_of(cell.get("attributes", {}).get("module_src", ""))
    top_file = file_of(top.get("attributes", {}).get("src", ""))

    # A synchronizer inside a FIFO or handshake is named after the larger unit.
    def kind_of(cell_name):
        kinds = []
        scope = cell_name
        while "." in scope:
            scope = scope.rsplit(".", 1)[0]
            if scope in scopes and scopes[scope] in SYNCHRONIZERS:
                kinds.append(SYNCHRONIZERS[scopes[scope]])
        if not kinds:
            return SYNCHRONIZERS.get(top_file, "UNSYNCHRONIZED")
        for larger in ("FIFO", "handshake"):
            if larger in kinds:
                return larger
        return kinds[0]

    # NET NAMES AND DRIVERS
    names = defaultdict(set)
    for net, entry in top["netnames"].items():
        for bit in entry["bits"]:
            if isinstance(bit, int):
                names[bit].add(net)
    driver = {}
    for cell_name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"].get(port, []):
                    if isinstance(bit, int):
                        driver[bit] = (cell_name, port)

    def clock_of(bit):
        found = {name.split(".")[-1] for name in names.get(bit, ())} | names.get(bit, set())
        for name in targets:
            if name in found:
                return name
        return None

    # ROUTED DELAYS
    delay = {}
    try:
        for number, line in enumerate(open(args.delays), 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"{args.delays} line {number} not understood")
            key = (fields[0], fields[1])
            delay[key] = max(delay.get(key, 0.0), float(fields[3]))
    except (OSError, ValueError) as error:
        fail(str(error))
    if not delay:
        fail(f"{args.delays} is empty")
    steps = defaultdict(float)
    for path in report["critical_paths"]:
        for step in path["path"]:
            steps[step["type"]] = max(steps[step["type"]], float(step["delay"]))
    for kind in ("clk-to-q", "logic", "setup"):
        if kind not in steps:
            fail(f"no '{kind}' step in the critical paths, cell delays unknown")

    # The packer splits a carry cell into two slices named after it.
    def packed(name):
        return (name, name + "$CCU2_COMB0", name + "$CCU2_COMB1")

    def routed(source, sink):
        found = [delay[(a, b)] for a in packed(source) for b in packed(sink) if (a, b) in delay]
        if not found:
            fail(f"no routed delay from {source} to {sink}")
        return max(found)

    # Walk back from every input of every flip-flop through combinational
    # cells to the flip-flops, memories and pins that feed it. A path's delay
    # is clock to output, its routed nets, the report's largest logic delay
    # per cell and the largest setup.
    ff_clock = {}
    for cell_name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF":
            clock = clock_of(cell["connections"]["CLK"][0])
            if clock is None:
                fail(f"clock of {cell_name} is not a target clock")
            ff_clock[cell_name] = clock

    def sources(bit, sink, depth, seen):
        if not isinstance(bit, int) or bit not in driver:
            return []
        cell_name, port = driver[bit]
        cell = cells[cell_name]
        if cell["type"] in MEMORY_READ:
            clock = clock_of(cell["connections"]["WCK"][0])
            return [(cell_name, clock, "memory", None)]
        if cell["type"] == "DP16KD":
            clock = clock_of(cell["connections"]["CLKB" if port.startswith("DOB") else "CLKA"][0])
            return [(cell_name, clock, "memory", None)]
        if cell["type"] == "TRELLIS_FF":
            return [(cell_name, ff_clock[cell_name], "register",
                     routed(cell_name, sink) + steps["clk-to-q"])]
        if cell["type"] not in COMBINATIONAL or cell_name in seen or depth > 12:
            return []
        wire = routed(cell_name, sink)
        found = []
        for in_port, direction in cell["port_directions"].items():
            if direction != "input":
                continue
            for in_bit in cell["connections"][in_port]:
                for source in sources(in_bit, cell_name, depth + 1, seen | {cell_name}):
                    name, clock, kind, time = source
                    if time is not None:
                        time += wire + steps["logic"]
                    found.append((name, clock, kind, time))
        return found

    crossings = []
    for cell_name, clock in ff_clock.items():
        cell = cells[cell_name]
        asynchronous = cell.get("parameters", {}).get("SRMODE", "") == "ASYNC"
        for port in SEQUENTIAL_INPUTS:
            for bit in cell["connections"].get(port, []):
                for source, source_clock, kind, time in sources(bit, cell_name, 0, frozenset()):
                    if source_clock is None or source_clock == clock:
                        continue
                    if port == "LSR" and asynchronous:
                        kind, time = "asynchronous reset", None
                    elif time is not None:
                        time += steps["setup"]
                    crossings.append((source, source_clock, cell_name, clock, kind, time))

    # A block RAM written in one clock and read in another is a crossing of
    # its own, inside the memory.
    for cell_name, cell in cells.items():
        if cell["type"] != "DP16KD":
            continue
        write_clock = clock_of((cell["connections"].get("CLKA") or [None])[0])
        read_clock = clock_of((cell["connections"].get("CLKB") or [None])[0])
        if write_clock and read_clock and write_clock != read_clock:
            crossings.append((cell_name, write_clock, cell_name, read_clock, "memory", None))

    # GROUPS
    groups = defaultdict(list)
    for source, source_clock, sink, clock, kind, time in crossings:
        via = kind_of(sink)
        if kind == "memory":
            via = "FIFO memory" if via == "FIFO" else "UNSYNCHRONIZED memory read"
        if kind == "asynchronous reset":
            via = "asynchronous reset"
        if (source_clock, clock) in related and kind == "register":
            via = "related clocks"
        groups[(source_clock, clock, group_of(sink), via)].append((time, source, sink))

    print(f"CROSSINGS ({len(crossings)} paths in {len(groups)} groups)")
    print(f"  {'from':12s} {'to':12s} {'bits':>4s} {'worst ns':>8s} {'limit':>6s}  {'kind':22s} group")
    misses = 0
    for (source_clock, clock, group, via), members in sorted(groups.items()):
        sinks = {sink for _, _, sink in members}
        timed = [time for time, _, _ in members if time is not None]
        worst = max(timed) if timed else None
        limit = targets[source_clock] if len(sinks) > 1 else targets[clock]
        if via == "related clocks":
            limit = related[(source_clock, clock)]
        verdict = ""
        feeds = defaultdict(set)
        for _, source, sink in members:
            feeds[sink].add(source)
        if via.startswith("UNSYNCHRONIZED"):
            verdict = "UNSYNCHRONIZED"
        elif via in ("synchronizer", "reset synchronizer", "pulse synchronizer", "FIFO") and \
                any(len(found) > 1 for found in feeds.values()):
            # Logic of several registers ahead of a synchronizer can glitch.
            verdict = "LOGIC BEFORE SYNCHRONIZER"
        elif worst is not None and worst > limit:
            verdict = "OVER"
        misses += bool(verdict)
        worst_text = f"{worst:8.3f}" if worst is not None else "       -"
        limit_text = f"{limit:6.2f}" if worst is not None else "     -"
        print(f"  {source_clock:12s} {clock:12s} {len(sinks):4d} {worst_text} {limit_text}  {via:22s} {group} {verdict}")
        if args.all or verdict:
            for time, source, sink in sorted(members, key=lambda item: -(item[0] or 0)):
                time_text = f"{time:.3f}" if time is not None else "-"
                print(f"      {source} -> {sink} {time_text}")
    print(f"\n{misses} crossing group(s) unsynchronized or over their bound")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
