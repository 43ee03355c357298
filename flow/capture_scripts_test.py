#!/usr/bin/env python3

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MIDDLE = 0.744
LOCKED = "5"  # STRENGTH_LOCKED of nextpnr in the ROUTING attribute
JOBS = 3
PADS = re.compile(r"u_sram_[ab]\.u_io\.g_dq\[\d+\]\.u_pad$")
REPORT = re.compile(r"capture_route: (\S+) -> (\S+) ([0-9.]+) ns, (\d+) pips, searched ([0-9.]+) ns$")

# DESIGNS
# Name, top, sources and top parameters. The variants keep the hierarchy
# names of the pads and add a shift chain whose registers the blocking script
# binds onto flip-flops near a group of SRAM A pads.
BASE_FILES = ["tb/capture/capture_top.sv", "rtl/platform/sram_io.sv", "rtl/lib/ecp5_cells.sv"]
VARIANT_FILES = ["tb/capture/capture_variant_top.sv", "tb/capture/sram_io_variant.sv", "rtl/lib/ecp5_cells.sv"]
DESIGNS = {
    "base": ("capture_top", BASE_FILES, {}),
    "other": ("capture_variant_top", VARIANT_FILES, {"EXTRA": 4096}),
    "two_sets": ("capture_variant_top", VARIANT_FILES, {"CONTROL_SETS": 2, "EXTRA": 4096}),
    "four_sets": ("capture_variant_top", VARIANT_FILES, {"CONTROL_SETS": 4, "EXTRA": 4096}),
    "short": ("capture_variant_top", VARIANT_FILES, {"CAPTURE_BITS": 35}),
    "twin": ("capture_variant_top", VARIANT_FILES, {"DUPLICATE": 1}),
}

# RUNS
# Name, design, seed and, for a blocked run, its group of pads and the
# number of slices left free within reach of the whole group. The group of
# the pair and conflict runs holds bits 1 to 3 of SRAM A: with two sets,
# bits 1 and 3 share the enable on drive, and with four sets bit 2 has an
# asynchronous reset and bit 3 the enable on drive low.
FIRST_FOUR = [f"u_sram_a.u_io.g_dq[{index}].u_pad" for index in range(4)]
RUNS = {
    "seed1": ("base", 1, None),
    "seed2": ("base", 2, None),
    "other": ("other", 1, None),
    "mixed": ("four_sets", 1, None),
    "pair": ("two_sets", 1, (FIRST_FOUR[1:], 1)),
    "conflict": ("four_sets", 1, (FIRST_FOUR[1:], 1)),
    "unreachable": ("two_sets", 1, (FIRST_FOUR, 0)),
    "short": ("short", 1, None),
    "twin": ("twin", 1, None),
}


def flow_settings():
    text = open(os.path.join(ROOT, "flow/pnr.sh")).read()
    window = re.search(r"^capture_window=(\S+)$", text, re.M)
    timing = re.search(r"^timing_db=(\S+)$", text, re.M)
    if not window or not timing:
        sys.exit("capture-scripts-test: no capture window or cell timing in flow/pnr.sh")
    return window[1], timing[1]


def write_lpf(path):
    pins = re.compile(r'"(ref_clk|sram_[ab]_[a-z_]+(\[[0-9]+\])?)"')
    clocks = re.compile(r'^FREQUENCY NET "(mem_clk|sram_rd_clk)"')
    lines = [line for line in open(os.path.join(ROOT, "constraints/receiver.lpf"))
             if pins.search(line) or clocks.search(line)]
    if sum("sram_" in line for line in lines) < 240:
        sys.exit("capture-scripts-test: SRAM pins missing from constraints/receiver.lpf")
    with open(path, "w") as out:
        out.writelines(lines)


def synthesize(out, name):
    top, files, parameters = DESIGNS[name]
    overrides = " ".join(f"-G {key}={value}" for key, value in parameters.items())
    netlist = os.path.join(out, f"{name}.json")
    subprocess.run(["yosys", "-q", "-l", os.path.join(out, f"{name}.synth.log"), "-p",
                    f"read_slang --top {top} {overrides} {' '.join(files)} --empty-blackboxes; "
                    f"synth_ecp5 -nowidelut -top {top} -json {netlist}"], cwd=ROOT, check=True)
    return netlist


def place_and_route(out, name, scripts, environment, keep):
    design, seed, block = RUNS[name]
    run = os.path.join(out, name)
    if keep and os.path.exists(os.path.join(run, "rc")):
        return name, 0.0
    shutil.rmtree(run, ignore_errors=True)
    os.makedirs(run)
    pre_place = ["--pre-place", os.path.join(scripts, "capture_place.py")]
    env = dict(environment, NET_DELAYS=os.path.join(run, "net_delays.tsv"))
    if block:
        pre_place = ["--pre-place", "tb/capture/block_flip_flops.py"] + pre_place
        env.update(CAPTURE_BLOCK_PADS=",".join(block[0]), CAPTURE_BLOCK_KEEP=str(block[1]),
                   CAPTURE_BLOCK_MIDDLE=str(MIDDLE))
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8",
               "--json", os.path.join(out, f"{design}.json"), "--lpf", os.path.join(out, "capture.lpf"),
               "--lpf-allow-unconstrained", "--placer", "static", "--seed", str(seed), *pre_place,
               "--pre-route", os.path.join(scripts, "capture_route.py"), "--post-route", "flow/net_delays.py",
               "--write", os.path.join(run, "routed.json"), "-l", os.path.join(run, "pnr.log")]
    start = time.time()
    with open(os.path.join(run, "scripts.log"), "w") as log:
        status = subprocess.run(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(os.path.join(run, "rc"), "w") as rc:
        rc.write(f"{status}\n")
    return name, time.time() - start


def nearest_search(out, environment, keep):
    # A run of its own, without the capture scripts, that searches the
    # routing graph again in the order and with the choices of seed1.
    run = os.path.join(out, "nearest")
    if keep and os.path.exists(os.path.join(run, "rc")):
        return "nearest", 0.0
    shutil.rmtree(run, ignore_errors=True)
    os.makedirs(run)
    env = dict(environment, CAPTURE_NEAREST_MIDDLE=str(MIDDLE),
               CAPTURE_NEAREST_ROUTED=os.path.join(out, "seed1/routed.json"),
               CAPTURE_NEAREST_ORDER=os.path.join(out, "seed1/scripts.log"),
               CAPTURE_NEAREST_OUT=os.path.join(run, "nearest.tsv"))
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8",
               "--json", os.path.join(out, "base.json"), "--lpf", os.path.join(out, "capture.lpf"),
               "--lpf-allow-unconstrained", "--placer", "static",
               "--pre-place", "tb/capture/nearest_check.py", "--no-route", "-l", os.path.join(run, "pnr.log")]
    start = time.time()
    with open(os.path.join(run, "scripts.log"), "w") as log:
        status = subprocess.run(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(os.path.join(run, "rc"), "w") as rc:
        rc.write(f"{status}\n")
    return "nearest", time.time() - start


# RESULTS OF A RUN
class Layout:
    def __init__(self, out, name):
        self.name = name
        run = os.path.join(out, name)
        self.status = int(open(os.path.join(run, "rc")).read())
        self.log = open(os.path.join(run, "scripts.log")).read()
        self.reported = {}
        for line in self.log.splitlines():
            match = REPORT.match(line)
            if match:
                self.reported[match[1]] = (match[2], float(match[3]), int(match[4]))
        self.captures = {}
        routed = os.path.join(run, "routed.json")
        if self.status != 0 or not os.path.exists(routed):
            return
        module = next(iter(json.load(open(routed))["modules"].values()))
        routes = {}
        for net in module["netnames"].values():
            if "ROUTING" in net.get("attributes", {}):
                fields = net["attributes"]["ROUTING"].split(";")
                routes[net["bits"][0]] = list(zip(fields[0::3], fields[1::3], fields[2::3]))
        pads = {cell["connections"]["O"][0]: name for name, cell in module["cells"].items()
                if cell["type"] == "TRELLIS_IO" and PADS.search(name) and cell["connections"].get("O")}
        for name, cell in module["cells"].items():
            if cell["type"] != "TRELLIS_FF":
                continue
            for port in ("M", "DI"):
                bits = cell["connections"].get(port, [])
                if bits and bits[0] in pads:
                    control = (tuple(tuple(cell["connections"].get(pin, [])) for pin in ("CLK", "LSR", "CE")),
                               tuple(cell["parameters"].get(key) for key in
                                     ("CLKMUX", "LSRMUX", "CEMUX", "SRMODE", "GSR")))
                    self.captures.setdefault(pads[bits[0]], []).append({
                        "cell": name, "bel": cell["attributes"].get("NEXTPNR_BEL"), "control": control,
                        "route": routes.get(bits[0], [])})
        self.delays = {}
        for line in open(os.path.join(run, "net_delays.tsv")):
            driver, sink, port, delay = line.rstrip("\n").split("\t")
            if driver in self.captures and port in ("M", "DI"):
                self.delays[(driver, sink)] = float(delay)

    def routed(self):
        return self.status == 0 and len(self.captures) == 72 and all(
            len(registers) == 1 for registers in self.captures.values())

    def why_not(self):
        if self.status != 0:
            errors = [line for line in self.log.splitlines() if re.search(r"Error|ERROR|Assertion", line)]
            return f"nextpnr exit {self.status}: " + " | ".join(errors[-3:])
        return f"{len(self.captures)} capture pads in the routed design"


# CASES
def same_routes(first, second):
    for layout in (first, second):
        if not layout.routed():
            return [f"{layout.name}: {layout.why_not()}"]
    faults = []
    for pad, (register,) in sorted(first.captures.items()):
        other = second.captures.get(pad, [{}])[0]
        pips = {pip for _, pip, _ in register["route"] if pip}
        other_pips = {pip for _, pip, _ in other.get("route", []) if pip}
        if register["bel"] != other.get("bel") or pips != other_pips:
            faults.append(f"{pad}: {first.name} {register['bel']} ({len(pips)} pips), "
                          f"{second.name} {other.get('bel')} ({len(other_pips)} pips)")
    return faults


def locked(layout):
    if not layout.routed():
        return [f"{layout.name}: {layout.why_not()}"]
    faults = []
    for pad, (register,) in sorted(layout.captures.items()):
        loose = sum(1 for _, _, strength in register["route"] if strength != LOCKED)
        pips = sum(1 for _, pip, _ in register["route"] if pip)
        bel, _, count = layout.reported.get(pad, (None, None, None))
        if loose or not pips:
            faults.append(f"{layout.name} {pad}: {loose} of {len(register['route'])} route entries not locked")
        if bel != register["bel"] or count != pips:
            faults.append(f"{layout.name} {pad}: reported {bel}, {count} pips, routed {register['bel']}, {pips} pips")
    return faults


def routed_delays(layout):
    if not layout.routed():
        return [f"{layout.name}: {layout.why_not()}"]
    faults = []
    excess = []
    for pad, (register,) in sorted(layout.captures.items()):
        reported = layout.reported.get(pad, (None, None, None))[1]
        routed = layout.delays.get((pad, register["cell"]))
        if reported is None or routed is None:
            faults.append(f"{layout.name} {pad}: reported {reported} ns, routed {routed} ns")
        elif abs(routed - reported) > 0.001:
            excess.append((routed - reported, pad, reported, routed))
    if excess:
        excess.sort()
        _, pad, reported, routed = excess[-1]
        faults.append(f"{layout.name}: {len(excess)} of 72 nets routed {excess[0][0]:+.3f} to {excess[-1][0]:+.3f} ns "
                      f"off the reported delay, worst {pad} reported {reported:.3f} ns, routed {routed:.3f} ns")
    return faults


def shared_tiles(layout, exercised):
    # nextpnr-ecp5 takes one clock and one set-reset net, with their
    # settings, for all flip-flops of a logic tile.
    if not layout.routed():
        return [f"{layout.name}: {layout.why_not()}"]
    tiles = {}
    for pad, (register,) in layout.captures.items():
        tiles.setdefault(register["bel"].rsplit("/", 1)[0], []).append((pad, register["control"]))
    faults = [f"{layout.name} {name}: {members[0][0]} {members[0][1]} with {pad} {control}"
              for name, members in sorted(tiles.items())
              for pad, control in members[1:] if control != members[0][1]]
    if exercised and not any(len(members) > 1 for members in tiles.values()):
        faults.append(f"{layout.name}: no tile holds two capture registers, so the rule was not exercised")
    return faults


def stopped(layout, message):
    faults = []
    if layout.status == 0:
        faults.append(f"{layout.name}: nextpnr finished normally")
    if not re.search(r"Error occurred while executing Python script \S*capture_place\.py", layout.log):
        faults.append(f"{layout.name}: no error from the capture placement script")
    errors = re.findall(r"^\w+(?:Error|Exception): (.*)$", layout.log, re.M)
    if not any(re.search(message, error) for error in errors):
        faults.append(f"{layout.name}: no error message matching '{message}'")
    if "Running Static placer" in layout.log:
        faults.append(f"{layout.name}: nextpnr went on to place the design")
    if faults and layout.status != 0:
        faults.append(layout.why_not())
    return faults


def nearest(out):
    table = os.path.join(out, "nearest/nearest.tsv")
    status = int(open(os.path.join(out, "nearest/rc")).read())
    if status != 0 or not os.path.exists(table):
        return [f"nearest: nextpnr exit {status}, no search table"]
    faults = []
    rows = [line.rstrip("\n").split("\t") for line in open(table)][1:]
    if len(rows) != 72:
        faults.append(f"nearest: {len(rows)} pads in the order of seed1")
    for pad, bel, reported, searched, best_bel, best in rows:
        if searched == "" or abs(float(searched) - float(reported)) > 0.0005:
            faults.append(f"{pad}: {bel} reported at {reported} ns, searched at {searched or 'no route'} ns")
        elif best and abs(float(best) - MIDDLE) < abs(float(reported) - MIDDLE) - 0.0005:
            faults.append(f"{pad}: {bel} at {reported} ns, but {best_bel} is free at {best} ns")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--scripts", default="constraints", help="folder of capture_place.py and capture_route.py")
    parser.add_argument("--keep", action="store_true", help="reuse finished runs in OUT")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    scripts = os.path.abspath(os.path.join(ROOT, arguments.scripts))
    os.makedirs(out, exist_ok=True)
    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            sys.exit(f"capture-scripts-test: {tool} not found")
    start = time.time()

    window, timing = flow_settings()
    environment = dict(os.environ, CAPTURE_WINDOW=window, CAPTURE_TIMING=timing)
    write_lpf(os.path.join(out, "capture.lpf"))
    for name in DESIGNS:
        if not (arguments.keep and os.path.exists(os.path.join(out, f"{name}.json"))):
            synthesize(out, name)

    # The search of the nearest flip-flop reads the layout of seed1, so it
    # follows that run on the same worker.
    def seed1_then_nearest():
        first = place_and_route(out, "seed1", scripts, environment, arguments.keep)
        second = nearest_search(out, environment, arguments.keep)
        return f"{first[0]} {first[1]:.0f} s, {second[0]} {second[1]:.0f} s"

    with concurrent.futures.ThreadPoolExecutor(JOBS) as pool:
        jobs = [pool.submit(seed1_then_nearest)]
        jobs += [pool.submit(lambda name=name: "%s %.0f s" % place_and_route(out, name, scripts, environment,
                                                                                arguments.keep))
                 for name in RUNS if name != "seed1"]
        for job in concurrent.futures.as_completed(jobs):
            print(f"  ran {job.result()}", flush=True)

    layouts = {name: Layout(out, name) for name in RUNS}
    cases = [
        ("seed", "seed1 and seed2 give the same capture flip-flops and pips",
         same_routes(layouts["seed1"], layouts["seed2"])),
        ("lock", "every capture route is locked and is the reported route",
         sum((locked(layouts[name]) for name in ("seed1", "seed2", "other", "mixed")), [])),
        ("delay", "the routed delay of every capture net is the reported delay",
         sum((routed_delays(layouts[name]) for name in ("seed1", "seed2", "other", "mixed")), [])),
        ("mixed", "no tile holds capture registers of different control sets",
         shared_tiles(layouts["mixed"], exercised=True)),
        ("pair", "with the nearest tiles taken by other logic, two registers of one set still place and route",
         shared_tiles(layouts["pair"], exercised=False)),
        ("conflict", "with the nearest tiles taken by other logic, registers of three sets place and route apart",
         shared_tiles(layouts["conflict"], exercised=False)),
        ("short", "70 capture registers stop nextpnr",
         stopped(layouts["short"], r"\b70 capture registers")),
        ("twin", "74 capture registers stop nextpnr",
         stopped(layouts["twin"], r"\b74 capture registers")),
        ("unreachable", "a pad with every flip-flop within reach taken stops nextpnr",
         stopped(layouts["unreachable"], r"u_sram_a\.u_io\.g_dq\[[0-3]\]\.u_pad")),
        ("other", "other logic and instance order leave the routes unchanged",
         same_routes(layouts["seed1"], layouts["other"])),
        ("nearest", "each register has the free flip-flop nearest the middle", nearest(out)),
    ]

    failed = 0
    for name, claim, faults in cases:
        print(f"{'PASS' if not faults else 'FAIL'} {name}: {claim}")
        for fault in faults[:8]:
            print(f"    {fault}")
        if len(faults) > 8:
            print(f"    ... {len(faults) - 8} more")
        failed += bool(faults)
    print(f"{len(cases) - failed} passed, {failed} failed, {time.time() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
