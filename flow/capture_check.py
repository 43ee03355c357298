#!/usr/bin/env python3
import argparse
import json
import sys
from collections import defaultdict

DATA_PORTS = ("M", "DI")
# nextpnr strengths STRENGTH_LOCKED and STRENGTH_USER, which the router
# leaves in place
LOCKED = 5


def fail(message):
    print(f"capture_check: {message}", file=sys.stderr)
    sys.exit(2)


def load_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(str(error))


def input_buffer(database, io_type):
    # PAD to PADDI of the PIO in the speed grade's cell timing, in ps as
    # minimum, typical and maximum for each edge.
    entries = database.get(f"PIO:IOTYPE={io_type}")
    if entries is None:
        fail(f"no PIO timing for IO_TYPE {io_type} in the device database")
    for entry in entries:
        if entry.get("from_pin") == "PAD" and entry.get("to_pin") == "PADDI":
            edges = (entry["rising"], entry["falling"])
            return min(edge[0] for edge in edges) / 1000.0, max(edge[2] for edge in edges) / 1000.0
    fail(f"no PAD to PADDI delay for IO_TYPE {io_type} in the device database")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed netlist written by nextpnr --write")
    parser.add_argument("delays", help="routed net delays written by flow/net_delays.py")
    parser.add_argument("--timing", required=True, help="cells.json of the speed grade in the Trellis database")
    parser.add_argument("--bus", action="append", required=True,
                        help="DATA_PORT:WIDTH:CLOCK_PORT, the data pins and the clock pin they answer to")
    parser.add_argument("--clock", required=True, help="clock net of the capture registers")
    parser.add_argument("--window", required=True, help="MIN,MAX ns allowed from pad to capture register")
    parser.add_argument("--all", action="store_true", help="print every bit")
    args = parser.parse_args()

    try:
        low, high = (float(value) for value in args.window.split(","))
        buses = []
        for item in args.bus:
            port, width, clock_port = item.split(":")
            buses.append((port, int(width), clock_port))
    except ValueError:
        fail("--window is MIN,MAX and --bus is DATA_PORT:WIDTH:CLOCK_PORT")

    routed = load_json(args.routed)
    database = load_json(args.timing)
    tops = [module for module in routed.get("modules", {}).values()
            if module.get("attributes", {}).get("top")] or list(routed.get("modules", {}).values())
    if len(tops) != 1:
        fail(f"{args.routed} has no single top module")
    top = tops[0]
    cells = top["cells"]

    # ROUTED DELAYS
    delay = {}
    try:
        with open(args.delays) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    fail(f"{args.delays} line {number} not understood")
                delay[(fields[0], fields[1], fields[2])] = float(fields[3])
    except OSError as error:
        fail(str(error))
    except ValueError:
        fail(f"{args.delays} line {number} not understood")
    if not delay:
        fail(f"{args.delays} is empty")
    into = defaultdict(list)
    for (source, sink, port), value in delay.items():
        into[(sink, port)].append(value)

    def routed_into(cell_name, port):
        found = into.get((cell_name, port))
        if not found:
            fail(f"no routed delay into {cell_name} port {port}")
        return max(found)

    # NETS
    names = defaultdict(set)
    routing = {}
    for net, entry in top["netnames"].items():
        for bit in entry["bits"]:
            names[bit].add(net.split(".")[-1].replace("$glbnet$", ""))
        text = entry.get("attributes", {}).get("ROUTING")
        if text is not None and len(entry["bits"]) == 1:
            routing[entry["bits"][0]] = text

    # A capture route must be bound before routing, so that its delay does
    # not depend on the congestion the router meets.
    def route_fixed(bit):
        text = routing.get(bit)
        if not text:
            return "route not in the routed netlist"
        fields = text.split(";")
        if len(fields) % 3 != 0:
            fail(f"ROUTING attribute of {'/'.join(sorted(names[bit]))} not understood")
        try:
            strengths = [int(value) for value in fields[2::3]]
        except ValueError:
            fail(f"ROUTING attribute of {'/'.join(sorted(names[bit]))} not understood")
        loose = sum(strength < LOCKED for strength in strengths)
        return f"{loose} of {len(strengths)} route wires not locked" if loose else ""
    users = defaultdict(list)
    drivers = {}
    for cell_name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            for bit in cell["connections"].get(port, []):
                if direction == "output":
                    drivers[bit] = cell_name
                else:
                    users[bit].append((cell_name, port))
    pads = {}
    for cell_name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO":
            for bit in cell["connections"].get("B", []):
                pads[bit] = cell_name

    def pad_of(port, index):
        entry = top["ports"].get(port)
        if entry is None or index >= len(entry["bits"]):
            fail(f"port {port}[{index}] is not in the routed netlist")
        bit = entry["bits"][index]
        if bit not in pads:
            fail(f"port {port}[{index}] has no I/O cell")
        return pads[bit]

    # The SRAM launches its word on the clock that leaves this pin, so the
    # capture clock is measured against the mem_clk route into its I/O cell.
    def launch_clock(clock_port):
        pad = cells[pad_of(clock_port, 0)]
        for port in ("I", "IOLDO"):
            for bit in pad["connections"].get(port, []):
                source = drivers.get(bit)
                if source and "CLK" in cells[source]["connections"]:
                    return source, routed_into(source, "CLK")
        fail(f"{clock_port} does not leave an I/O register")

    # BITS
    print(f"SRAM READ CAPTURE (pad to {args.clock} register, window {low:.3f} to {high:.3f} ns)")
    print(f"  {'bus':12s} {'bits':>4s} {'min ns':>7s} {'max ns':>7s}  verdict")
    misses = 0
    for port, width, clock_port in buses:
        launch_cell, launch = launch_clock(clock_port)
        rows = []
        for index in range(width):
            pad_name = pad_of(port, index)
            pad = cells[pad_name]
            io_type = pad.get("attributes", {}).get("IO_TYPE")
            if io_type is None:
                fail(f"{port}[{index}] has no IO_TYPE")
            buffer_min, buffer_max = input_buffer(database, io_type)
            output = pad["connections"].get("O", [])
            sinks = [user for bit in output for user in users.get(bit, [])]
            registers = [(name, data) for name, data in sinks
                         if cells[name]["type"] == "TRELLIS_FF" and data in DATA_PORTS]
            problem = ""
            if len(sinks) != 1 or len(registers) != 1:
                kinds = ", ".join(sorted(f"{cells[name]['type']}.{data}" for name, data in sinks)) or "nothing"
                problem = f"pad feeds {kinds}, not one register"
                rows.append((index, None, None, pad_name, "-", problem))
                continue
            register, data = registers[0]
            clock_bits = cells[register]["connections"].get("CLK", [])
            if not clock_bits or args.clock not in names.get(clock_bits[0], set()):
                rows.append((index, None, None, pad_name, register, f"register not on {args.clock}"))
                continue
            wire = delay.get((pad_name, register, data))
            if wire is None:
                fail(f"no routed delay from {pad_name} to {register} port {data}")
            skew = routed_into(register, "CLK") - launch
            earliest = buffer_min + wire - skew
            latest = buffer_max + wire - skew
            if earliest < low:
                problem = "EARLY"
            elif latest > high:
                problem = "LATE"
            else:
                problem = route_fixed(output[0])
            rows.append((index, earliest, latest, pad_name, register, problem))

        timed = [row for row in rows if row[1] is not None]
        bad = [row for row in rows if row[5]]
        misses += len(bad)
        earliest = min((row[1] for row in timed), default=None)
        latest = max((row[2] for row in timed), default=None)
        low_text = f"{earliest:7.3f}" if earliest is not None else "      -"
        high_text = f"{latest:7.3f}" if latest is not None else "      -"
        verdict = f"{len(bad)} FAILING" if bad else "inside, routes fixed"
        print(f"  {port:12s} {width:4d} {low_text} {high_text}  {verdict}, {clock_port} from {launch_cell}")
        for index, first, last, pad_name, register, problem in rows:
            if args.all or problem:
                span = f"{first:.3f} to {last:.3f} ns" if first is not None else "-"
                print(f"      {port}[{index}] {span} {pad_name} -> {register} {problem}")

    print(f"\n{misses} read data bit(s) outside the capture window or off a fixed route")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
