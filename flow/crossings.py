#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

SEQUENTIAL_INPUTS = ("DI", "M", "CE", "LSR")
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_COMB"}
MEMORY_READ = {"TRELLIS_DPR16X4"}

# Cells whose flip-flops may take a signal of another clock, and the kind of
# crossing each stands for. Everything else that samples another clock fails.
SYNCHRONIZERS = {
    "rtl/lib/sync_bit.sv": "synchronizer",
    "rtl/lib/sync_reset.sv": "reset synchronizer",
    "rtl/lib/pulse_sync.sv": "pulse synchronizer",
    "rtl/lib/handshake_sync.sv": "handshake",
    "rtl/lib/async_fifo.sv": "FIFO",
    "rtl/regs/stat_mirror.sv": "handshake",
}

# A handshake holds its data steady from the request until the acknowledge,
# and the destination reads it only under the synchronized request, so its
# held registers may feed logic of the destination directly.
HELD_DATA = ("handshake",)


def fail(message):
    print(f"crossings: {message}", file=sys.stderr)
    sys.exit(2)


def file_of(src):
    return src.split("|")[0].split(":")[0]


def group_of(name):
    scope = name.rsplit(".", 1)[0] if "." in name else name
    return re.sub(r"(g_\w*sync)\[\d+\]", r"\1[*]", scope)


def main():
    sys.setrecursionlimit(100000)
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
            # Flip-flops are often named after a net of another unit, so the
            # source line of the cell decides when the name does not.
            source = file_of(cells[cell_name].get("attributes", {}).get("src", ""))
            return SYNCHRONIZERS.get(source, SYNCHRONIZERS.get(top_file, "UNSYNCHRONIZED"))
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

    # The packer splits a carry cell into two slices named after it, and
    # routes the end of a carry chain into the fabric through a cell of its
    # own. Where a net is not found under either name, the largest routed
    # delay into the sink stands for it, which bounds it from above.
    into = defaultdict(float)
    for (source, sink), value in delay.items():
        into[sink] = max(into[sink], value)
    estimated = set()

    def packed(name):
        return (name, name + "$CCU2_COMB0", name + "$CCU2_COMB1")

    def routed(source, sink):
        found = [delay[(a, b)] for a in packed(source) for b in packed(sink) if (a, b) in delay]
        if found:
            return max(found)
        bound = [into[b] for b in packed(sink) if b in into]
        if not bound:
            fail(f"no routed delay from {source} to {sink}")
        estimated.add((source, sink))
        return max(bound)

    ff_clock = {}
    for cell_name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF":
            clock = clock_of(cell["connections"]["CLK"][0])
            if clock is None:
                fail(f"clock of {cell_name} is not a target clock")
            ff_clock[cell_name] = clock

    # SOURCES
    # The registers, memories and pins behind each net, through combinational
    # cells, without delays.
    origin_memo = {}

    def origins(bit):
        if not isinstance(bit, int) or bit not in driver:
            return frozenset()
        if bit in origin_memo:
            return origin_memo[bit]
        origin_memo[bit] = frozenset()   # a combinational loop ends here
        cell_name, port = driver[bit]
        cell = cells[cell_name]
        found = set()
        if cell["type"] in MEMORY_READ:
            found.add((cell_name, clock_of(cell["connections"]["WCK"][0]), "memory"))
        elif cell["type"] == "DP16KD":
            clock_port = "CLKB" if port.startswith("DOB") else "CLKA"
            found.add((cell_name, clock_of(cell["connections"][clock_port][0]), "memory"))
        elif cell["type"] == "TRELLIS_FF":
            found.add((cell_name, ff_clock[cell_name], "register"))
        elif cell["type"] in COMBINATIONAL:
            for in_port, direction in cell["port_directions"].items():
                if direction == "input":
                    for in_bit in cell["connections"][in_port]:
                        found |= origins(in_bit)
        origin_memo[bit] = frozenset(found)
        return origin_memo[bit]

    # ARRIVAL
    # Latest arrival of each foreign register at a net, measured at the
    # driver's output: clock to output, routed nets and the report's largest
    # logic delay per cell. Only cones that hold such a register are timed.
    arrival_memo = {}

    def arrival(bit, foreign):
        key = (bit, foreign)
        if key in arrival_memo:
            return arrival_memo[key]
        arrival_memo[key] = {}
        cell_name, _ = driver[bit]
        cell = cells[cell_name]
        times = {}
        if cell["type"] == "TRELLIS_FF":
            if cell_name in foreign:
                times[cell_name] = steps["clk-to-q"]
        elif cell["type"] in COMBINATIONAL:
            for in_port, direction in cell["port_directions"].items():
                if direction != "input":
                    continue
                for in_bit in cell["connections"][in_port]:
                    if not any(origin[0] in foreign for origin in origins(in_bit)):
                        continue
                    wire = routed(driver[in_bit][0], cell_name)
                    for source, time in arrival(in_bit, foreign).items():
                        times[source] = max(times.get(source, 0.0), time + wire + steps["logic"])
        arrival_memo[key] = times
        return times

    crossings = []
    for cell_name, clock in ff_clock.items():
        cell = cells[cell_name]
        asynchronous = cell.get("parameters", {}).get("SRMODE", "") == "ASYNC"
        for port in SEQUENTIAL_INPUTS:
            for bit in cell["connections"].get(port, []):
                foreign = [origin for origin in origins(bit) if origin[1] is not None and origin[1] != clock]
                if not foreign:
                    continue
                registers = frozenset(name for name, _, kind in foreign if kind == "register")
                times = arrival(bit, registers) if registers else {}
                wire = routed(driver[bit][0], cell_name) if registers else 0.0
                for source, source_clock, kind in foreign:
                    time = None
                    if kind == "register" and source in times:
                        time = times[source] + wire + steps["setup"]
                    if port == "LSR" and asynchronous:
                        kind, time = "asynchronous reset", None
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
        if via == "UNSYNCHRONIZED" and kind == "register" and kind_of(source) in HELD_DATA:
            via = "handshake data"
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
    if estimated:
        print(f"\n{len(estimated)} net(s) through cells the packer added, timed by the largest delay into their sink")
    print(f"\n{misses} crossing group(s) unsynchronized or over their bound")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
