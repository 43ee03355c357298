#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

# SPEED GRADE 8 FIGURES
# Read off the critical paths that nextpnr 0.11 prints (pnr.log and the
# detailed report.json) for the four seeds of the full design and for small
# designs that put each RAM, carry, distributed RAM and I/O register arc on
# the critical path of a clock of its own. Times are in ns.
CLOCK_TO_OUTPUT = {
    ("TRELLIS_FF", "Q"): 0.395,
    ("DP16KD", "NOREG", "DOA"): 4.099,
    ("DP16KD", "NOREG", "DOB"): 4.263,
    ("DP16KD", "OUTREG", "DOA"): 0.738,
    ("DP16KD", "OUTREG", "DOB"): 0.718,
    ("IOLOGIC", "RXDATA"): 0.5,
    ("IOLOGIC", "INFF"): 0.5,
}

SETUP = {
    ("TRELLIS_FF", "DI"): 0.0,
    ("TRELLIS_FF", "M"): 0.0,
    ("TRELLIS_FF", "CE"): 0.0,
    ("TRELLIS_FF", "LSR"): 0.287,
    ("DPRAM", "WD"): 0.0,
    ("DPRAM", "WAD"): 0.0,
    ("DPRAM", "WRE"): 0.266,
    ("DP16KD", "ADA"): 0.202,
    ("DP16KD", "ADB"): 0.174,
    ("DP16KD", "DIA"): 0.179,
    ("DP16KD", "DIB"): 0.129,
    ("DP16KD", "WEA"): 0.129,
    ("DP16KD", "CEB"): 0.256,
    ("IOLOGIC", "TXDATA"): 0.1,
    ("IOLOGIC", "TSDATA"): 0.1,
    ("IOLOGIC", "LSR"): 0.1,
}

# LOGIC and DPRAM slices share one timing entry in nextpnr; a carry slice
# takes its entry from the lower (K0) or upper (K1) half of the CCU2C.
COMBINATIONAL = {
    ("LUT", "A", "F"): 0.18,
    ("LUT", "B", "F"): 0.18,
    ("LUT", "C", "F"): 0.18,
    ("LUT", "D", "F"): 0.18,
    ("K0", "A", "F"): 0.18,
    ("K0", "B", "F"): 0.18,
    ("K0", "A", "FCO"): 0.355,
    ("K0", "B", "FCO"): 0.355,
    ("K0", "FCI", "F"): 0.328,
    ("K0", "FCI", "FCO"): 0.056,
    ("K1", "A", "F"): 0.18,
    ("K1", "B", "F"): 0.18,
    ("K1", "A", "FCO"): 0.355,
    ("K1", "B", "FCO"): 0.355,
    ("K1", "FCI", "F"): 0.293,
    ("K1", "FCI", "FCO"): 0.0,
}

# The RAMW half of a distributed RAM only passes write address and data on.
RAMW_ARCS = {"A0": "WADO3", "B0": "WADO1", "C0": "WADO2", "D0": "WADO0",
             "A1": "WDO1", "B1": "WDO3", "C1": "WDO0", "D1": "WDO2"}

ASYNC = "<async>"


class TimingError(Exception):
    pass


def fail(message):
    print(f"path_report: {message}", file=sys.stderr)
    sys.exit(2)


def group_name(port):
    return port.rstrip("0123456789")


# Memories are named after their rows and columns (storage.0.8), so a part
# that is not an identifier ends the scope one part earlier.
def scope_of(name):
    parts = name.split(".")
    for index, part in enumerate(parts):
        if not re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", part):
            return ".".join(parts[:max(index - 1, 0)])
    return ".".join(parts[:-1])


def group_of(name, depth):
    scope = scope_of(name)
    return re.sub(r"\[\d+\]", "[*]", ".".join(scope.split(".")[:depth])) or "(top)"


def clock_name(raw):
    name = raw
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[:-len("$TRELLIS_IO_IN")]
    return name


# TIMING MODEL
# Each cell gives its clock pins, its launching outputs, its capturing
# inputs and its input-to-output arcs, in the classes nextpnr uses.
class Model:
    def __init__(self):
        self.clocks = {}     # pin -> clock pin of the cell
        self.launch = {}     # output -> (clock pin, clock-to-output or None)
        self.capture = {}    # input -> (clock pin, setup or None)
        self.arcs = []       # (input, output, delay or None)
        self.start = set()   # outputs starting unclocked paths
        self.end = set()     # inputs ending unclocked paths
        self.ignore = set()
        self.key = {}        # pin or arc -> table entry named in a failure


def used(cell, port):
    bits = cell["connections"].get(port, [])
    return bool(bits) and isinstance(bits[0], int)


def model_of(name, cell):
    kind = cell["type"]
    parameters = cell["parameters"]
    ports = [port for port in cell["connections"] if used(cell, port)]
    direction = cell["port_directions"]
    model = Model()

    if kind == "TRELLIS_FF":
        if parameters.get("CLKMUX", "CLK") != "CLK":
            raise TimingError(f"{name}: falling-edge flip-flop is not handled")
        model.clocks["CLK"] = "CLK"
        model.launch["Q"] = ("CLK", CLOCK_TO_OUTPUT.get(("TRELLIS_FF", "Q")))
        for port in ("DI", "M", "CE", "LSR"):
            model.capture[port] = ("CLK", SETUP.get(("TRELLIS_FF", port)))
        return model

    if kind == "TRELLIS_COMB":
        mode = parameters.get("MODE", "LOGIC")
        if mode == "RAMW_BLOCK" and not ports:
            return model
        if mode == "CCU2":
            table = cell["attributes"]["NEXTPNR_BEL"].rsplit(".", 1)[1]
        elif mode in ("LOGIC", "DPRAM"):
            table = "LUT"
        else:
            raise TimingError(f"{name}: slice mode {mode} is not handled")
        inputs = [port for port in ports if port in ("A", "B", "C", "D", "M", "F1", "FXA", "FXB", "FCI")]
        outputs = [port for port in ports if port in ("F", "FCO", "OFX")]
        for source in inputs:
            for sink in outputs:
                model.arcs.append((source, sink, COMBINATIONAL.get((table, source, sink))))
                model.key[(source, sink)] = f"{table} {source}->{sink}"
        if mode == "DPRAM":
            if parameters.get("WCKMUX", "WCK") != "WCK":
                raise TimingError(f"{name}: inverted write clock is not handled")
            model.clocks["WCK"] = "WCK"
            for port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
                model.capture[port] = ("WCK", SETUP.get(("DPRAM", group_name(port))))
        return model

    if kind == "TRELLIS_RAMW":
        for source, sink in RAMW_ARCS.items():
            model.arcs.append((source, sink, 0.0))
        return model

    if kind == "DP16KD":
        pdp = int(parameters.get("DATA_WIDTH_A", "0"), 2) == 36
        for half in ("A", "B"):
            if parameters.get(f"CLK{half}MUX", "CLK") not in ("CLK", f"CLK{half}"):
                raise TimingError(f"{name}: inverted RAM clock is not handled")
        model.clocks["CLKA"] = "CLKA"
        model.clocks["CLKB"] = "CLKB"
        for port in ports:
            if port in ("CLKA", "CLKB"):
                continue
            group = group_name(port)
            half = group[-1]
            if half not in "AB":
                raise TimingError(f"{name}: RAM port {port} has no half")
            clock = f"CLK{half}"
            if pdp:
                read = direction[port] == "output" or group in ("OCEB", "CEB") or \
                    (group == "ADB" and int(port[3:]) >= 5)
                clock = "CLKB" if read else "CLKA"
            if direction[port] == "output":
                regmode = parameters.get(f"REGMODE_{half}", "NOREG")
                model.launch[port] = (clock, CLOCK_TO_OUTPUT.get(("DP16KD", regmode, group)))
                model.key[port] = f"DP16KD {regmode} {group}"
            else:
                model.capture[port] = (clock, SETUP.get(("DP16KD", group)))
                model.key[port] = f"DP16KD {group}"
        return model

    if kind in ("IOLOGIC", "SIOLOGIC"):
        model.clocks["CLK"] = "CLK"
        model.clocks["ECLK"] = "ECLK"
        for port in ports:
            if port in ("CLK", "ECLK") or port in ("IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI",
                                                   "DQSR90", "DQSW", "DQSW270"):
                continue
            group = group_name(port)
            if direction[port] == "output":
                model.launch[port] = ("CLK", CLOCK_TO_OUTPUT.get(("IOLOGIC", group)))
            else:
                model.capture[port] = ("CLK", SETUP.get(("IOLOGIC", group)))
            model.key[port] = f"IOLOGIC {group}"
        return model

    if kind == "TRELLIS_IO":
        model.start.add("O")
        model.end.update(("I", "T"))
        return model

    # Clock nets are followed back through their buffers when the clock of
    # a register is looked up, so the buffer times no data.
    if kind == "DCCA":
        return model

    if kind == "USRMCLK":
        model.start.update(port for port in ports if direction[port] == "output")
        model.end.update(port for port in ports if direction[port] == "input")
        return model

    if kind == "EHXPLLL":
        model.ignore.update(ports)
        return model

    raise TimingError(f"{name}: cell type {kind} has no timing model")


# NETLIST
def read_netlist(path):
    try:
        netlist = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(str(error))
    modules = list(netlist.get("modules", {}).values())
    if len(modules) != 1:
        fail(f"{path} does not hold one routed module")
    return modules[0]


def read_delays(path):
    delays = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    fail(f"{path}:{number}: expected driver, sink, port and delay")
                delays[(fields[1], fields[2])] = (fields[0], float(fields[3]))
    except OSError as error:
        fail(str(error))
    if not delays:
        fail(f"{path} holds no delays")
    return delays


def resolve_clocks(module, drivers, targets):
    aliases = defaultdict(list)
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            aliases[bit].append(name)
    cells = module["cells"]

    def resolve(bit):
        names = []
        seen = set()
        while bit is not None and bit not in seen:
            seen.add(bit)
            names += aliases.get(bit, [])
            cell, port = drivers.get(bit, (None, None))
            bit = None
            if cell is not None and cells[cell]["type"] == "DCCA" and used(cells[cell], "CLKI"):
                bit = cells[cell]["connections"]["CLKI"][0]
        found = {clock_name(name) for name in names} & set(targets)
        if len(found) > 1:
            raise TimingError(f"clock net {names[0]} matches {', '.join(sorted(found))}")
        if found:
            return found.pop()
        return clock_name(names[0]) if names else f"net {bit}"

    return resolve


# ANALYSIS
def analyse(module, delays, targets):
    cells = module["cells"]
    drivers = {}
    users = defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if not bits or not isinstance(bits[0], int):
                continue
            if cell["port_directions"][port] == "output":
                drivers[bits[0]] = (name, port)
            else:
                users[bits[0]].append((name, port))

    models = {name: model_of(name, cell) for name, cell in cells.items()}
    resolve = resolve_clocks(module, drivers, targets)

    def clock_of(name, clock_port):
        cell = cells[name]
        if not used(cell, clock_port):
            return None
        return resolve(cell["connections"][clock_port][0])

    def net_delay(name, port, driver):
        entry = delays.get((name, port))
        if entry is None:
            raise TimingError(f"no routed delay from {driver} to {name}.{port}")
        if entry[0] != driver:
            raise TimingError(f"{name}.{port} is driven by {driver}, the delays say {entry[0]}")
        return entry[1]

    # Pins of the graph are numbered, with their edges and in-degree.
    index = {}
    pins = []

    def pin(name, port):
        key = (name, port)
        if key not in index:
            index[key] = len(pins)
            pins.append(key)
        return index[key]

    edges = defaultdict(list)
    indegree = defaultdict(int)
    clock_delay = {}
    for bit, (driver, driver_port) in drivers.items():
        model = models[driver]
        if driver_port in model.ignore:
            continue
        source = pin(driver, driver_port)
        for name, port in users[bit]:
            sink_model = models[name]
            if port in sink_model.ignore:
                continue
            if port in sink_model.clocks:
                clock_delay[(name, port)] = (driver, port)
                continue
            sink = pin(name, port)
            edges[source].append((sink, ("net", driver, name, port)))
            indegree[sink] += 1
    for name, model in models.items():
        for source, sink, delay in model.arcs:
            if not (used(cells[name], source) and used(cells[name], sink)):
                continue
            a, b = pin(name, source), pin(name, sink)
            edges[a].append((b, ("cell", delay, name, model.key.get((source, sink), f"{source}->{sink}"))))
            indegree[b] += 1

    # As in nextpnr, the launching clock pin's delay is added and the
    # capturing one's taken off. Both are zero on the global clock network.
    def clock_pin_delay(name, port):
        driver = clock_delay.get((name, port))
        return 0.0 if driver is None else net_delay(name, port, driver[0])

    # Launch points
    arrival = {}
    for name, model in models.items():
        for port, (clock_port, delay) in model.launch.items():
            if not used(cells[name], port):
                continue
            node = pin(name, port)
            if not edges.get(node):
                continue
            if delay is None:
                raise TimingError(f"{name}.{port} ({cells[name]['type']} {model.key.get(port, port)}) "
                                  f"has no clock-to-output figure")
            clock = clock_of(name, clock_port)
            if clock is None:
                continue
            arrival[node] = {clock: (delay + clock_pin_delay(name, clock_port), None)}
        for port in model.start:
            if used(cells[name], port):
                arrival[pin(name, port)] = {ASYNC: (0.0, None)}

    # Propagation in topological order
    ready = [node for node in range(len(pins)) if indegree[node] == 0]
    done = 0
    while ready:
        node = ready.pop()
        done += 1
        times = arrival.get(node)
        for sink, how in edges.get(node, ()):
            indegree[sink] -= 1
            if indegree[sink] == 0:
                ready.append(sink)
            if not times:
                continue
            if how[0] == "net":
                delay = net_delay(how[2], how[3], how[1])
            else:
                delay = how[1]
                if delay is None:
                    raise TimingError(f"{how[2]} ({cells[how[2]]['type']}) has no figure for arc {how[3]}")
            target = arrival.setdefault(sink, {})
            for clock, (time, _) in times.items():
                if clock not in target or target[clock][0] < time + delay:
                    target[clock] = (time + delay, node)
    if done != len(pins):
        raise TimingError(f"{len(pins) - done} pins lie on combinational loops")

    # Capture points
    endpoints = defaultdict(list)
    crossing = defaultdict(int)
    unconstrained = defaultdict(int)
    for name, model in models.items():
        for port in model.end:
            for launch in arrival.get(index.get((name, port)), ()):
                if launch != ASYNC:
                    crossing[(launch, ASYNC)] += 1
        for port, (clock_port, setup) in model.capture.items():
            if not used(cells[name], port):
                continue
            node = index.get((name, port))
            times = arrival.get(node)
            if not times:
                continue
            clock = clock_of(name, clock_port)
            for launch in times:
                if launch != clock:
                    crossing[(launch, clock)] += 1
            if clock not in times:
                continue
            if setup is None:
                raise TimingError(f"{name}.{port} ({cells[name]['type']} {model.key.get(port, port)}) "
                                  f"has no setup figure")
            if clock not in targets:
                unconstrained[clock] += 1
                continue
            delay = times[clock][0] + setup - clock_pin_delay(name, clock_port)
            endpoints[clock].append((targets[clock] - delay, delay, node))

    def path_of(node, clock, times=False):
        path = []
        while node is not None:
            path.append((pins[node], arrival[node][clock][0]) if times else pins[node])
            node = arrival[node][clock][1]
        return path[::-1]

    return endpoints, crossing, unconstrained, path_of, pins


# CRITICAL PATHS OF NEXTPNR
def logged_paths(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    found = {}
    for block in re.split(r"\n(?=Info: Critical path report)", text):
        head = re.match(r"Info: Critical path report for clock '([^']+)' \(posedge -> posedge\)", block)
        if not head:
            continue
        totals = re.findall(r"^Info:\s+\S+\s+-?[\d.]+\s+(-?[\d.]+) ", block, re.M)
        if not totals:
            fail(f"{path}: critical path of {head.group(1)} has no steps")
        found[clock_name(head.group(1))] = float(totals[-1])
    if not found:
        fail(f"{path} has no critical path reports")
    return found


# REPORT
def compress(path):
    start, end = path[0], path[-1]
    units = []
    for name, _ in path[1:-1]:
        scope = scope_of(name)
        # Glue logic named in a parent scope is not shown as a unit of its own
        if scope and not (units and (units[-1] + ".").startswith(scope + ".")):
            units.append(scope)
    return " > ".join([start[0]] + units + [f"{end[0]}.{end[1]}"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed netlist written by nextpnr --write")
    parser.add_argument("delays", help="routed net delays written by flow/net_delays.py")
    parser.add_argument("--targets", required=True, help="clock=MHz,... as in flow/pnr.sh")
    parser.add_argument("--log", help="pnr.log to compare the worst path of each clock with")
    parser.add_argument("--tolerance", type=float, default=3.0, help="allowed difference, percent")
    parser.add_argument("--worst", type=int, default=30, help="endpoints listed per clock")
    parser.add_argument("--depth", type=int, default=3, help="hierarchy levels of a group")
    parser.add_argument("--detail", help="print every pin of the worst failing path ending in a cell whose "
                        "name contains this text")
    args = parser.parse_args()

    # nextpnr keeps a clock period in whole picoseconds, rounded down, and
    # the same period is used here so that both count the same misses.
    targets = {}
    frequencies = {}
    for item in filter(None, args.targets.split(",")):
        name, value = item.split("=")
        frequencies[name] = float(value)
        targets[name] = int(1e6 / float(value)) / 1000.0
    if not targets:
        fail("no clock targets given")

    module = read_netlist(args.routed)
    delays = read_delays(args.delays)
    try:
        endpoints, crossing, unconstrained, path_of, pins = analyse(module, delays, targets)
    except TimingError as error:
        fail(str(error))

    worst = {}
    for clock in sorted(endpoints):
        rows = sorted(endpoints[clock], key=lambda row: row[0])
        failing = [row for row in rows if row[0] < 0]
        worst[clock] = rows[0][1]
        print(f"{clock}: {len(failing)} of {len(rows)} endpoints fail at {frequencies[clock]:g} MHz, "
              f"worst slack {rows[0][0]:.3f} ns, path {rows[0][1]:.3f} ns")
        print(f"  {'slack':>7} {'delay':>7}  path")
        for slack, delay, node in rows[:args.worst]:
            print(f"  {slack:7.3f} {delay:7.3f}  {compress(path_of(node, clock))}")
        if args.detail:
            for slack, delay, node in failing:
                if args.detail in pins[node][0]:
                    print(f"  detail of {pins[node][0]}.{pins[node][1]}, slack {slack:.3f} ns")
                    for (name, port), time in path_of(node, clock, times=True):
                        print(f"    {time:7.3f}  {name}.{port}")
                    break
        groups = defaultdict(list)
        for slack, _, node in failing:
            groups[group_of(pins[node][0], args.depth)].append(slack)
        if groups:
            print(f"  {'failing endpoints':>17} {'worst slack':>11}  group")
            for group, slacks in sorted(groups.items(), key=lambda item: min(item[1])):
                print(f"  {len(slacks):17d} {min(slacks):11.3f}  {group}")
        print()

    between = {pair: count for pair, count in crossing.items() if ASYNC not in pair}
    unclocked = {pair: count for pair, count in crossing.items() if ASYNC in pair}
    for title, pairs in (("Paths between clocks, left to flow/crossings.py", between),
                         ("Paths from or to pins, not timed here", unclocked)):
        if pairs:
            print(f"{title}: {sum(pairs.values())} endpoint arrivals")
            for (launch, capture), count in sorted(pairs.items()):
                print(f"  {count:7d}  {launch} -> {capture}")
            print()
    for clock, count in sorted(unconstrained.items()):
        print(f"Clock {clock} has no target: {count} endpoints not timed")

    if not args.log:
        return
    logged = logged_paths(args.log)
    status = 0
    print(f"{'clock':<14} {'nextpnr ns':>10} {'script ns':>10} {'difference':>10}")
    for clock in sorted(set(logged) | set(worst)):
        if clock not in logged or clock not in worst:
            where = "pnr.log" if clock not in logged else "this analysis"
            print(f"{clock:<14} no critical path in {where}")
            status = 1
            continue
        difference = 100.0 * (worst[clock] - logged[clock]) / logged[clock]
        verdict = "" if abs(difference) <= args.tolerance else "  MISMATCH"
        status |= bool(verdict)
        print(f"{clock:<14} {logged[clock]:10.3f} {worst[clock]:10.3f} {difference:+9.2f}%{verdict}")
    if status:
        print(f"path_report: worst paths differ from nextpnr by more than {args.tolerance}%", file=sys.stderr)
    sys.exit(status)


if __name__ == "__main__":
    main()
