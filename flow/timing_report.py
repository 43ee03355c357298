#!/usr/bin/env python3

import argparse
import json
import re
import sys


def fail(message):
    print(f"timing_report: FAIL: {message}")
    sys.exit(1)


def path_lines(path, limit):
    lines = []
    total = 0.0
    for step in path["path"]:
        total += step["delay"]
        if step["type"] == "routing" and step["delay"] == 0.0:
            continue
        target = step["to"]
        lines.append(f"    {step['type']:9s} {step['delay']:6.3f} {total:7.3f}  "
                     f"{target['cell']}.{target['port']}")
    if len(lines) > limit:
        lines = lines[:limit // 2] + ["    ..."] + lines[-limit // 2:]
    return lines, total


def net_aliases(path):
    """Every public name of each net bit group, so a renamed clock net still
    matches its target name."""
    try:
        netlist = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    groups = {}
    for module in netlist.get("modules", {}).values():
        for name, net in module.get("netnames", {}).items():
            groups.setdefault(tuple(net["bits"]), []).append(name)
    if not groups:
        fail(f"no nets in {path}")
    aliases = {}
    for names in groups.values():
        for name in names:
            aliases[name] = names
    return aliases


def hold_check(path):
    """nextpnr prints hold violations only when there are some, so the check
    needs the routed timing section to be present before it can pass."""
    try:
        log = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    routed = log.rfind("Routing complete")
    if routed < 0:
        fail(f"no 'Routing complete' in {path}")
    after = log[routed:]
    if not re.search(r"Max frequency for clock", after):
        fail(f"no timing analysis after routing in {path}")
    counted = re.search(r"(\d+) Hold/min time violations", after)
    violations = int(counted.group(1)) if counted else 0
    listed = len(re.findall(r"Hold/min time violation for", after))
    if listed and not counted:
        fail(f"hold violations listed without a count in {path}")
    print(f"\nHOLD\n  {violations} hold violation(s) after routing")
    return 1 if violations else 0


def main():
    parser = argparse.ArgumentParser(description="Summarise a nextpnr-ecp5 JSON report: Fmax per clock, worst paths, crossings and resources.")
    parser.add_argument("report")
    parser.add_argument("--targets", default="",
                        help="clock=MHz pairs that the achieved Fmax must meet, comma separated")
    parser.add_argument("--crossing-limits", default="",
                        help="source>target=ns pairs, comma separated: the worst routed path "
                             "of that clock pair must exist and stay within the limit")
    parser.add_argument("--steps", type=int, default=16, help="path steps to print")
    parser.add_argument("--netlist", help="synthesized JSON, to match clock nets that synthesis renamed")
    parser.add_argument("--log", help="nextpnr log, for the hold check after routing")
    parser.add_argument("--limits", default="",
                        help="cell=count pairs that utilisation must stay within, comma separated")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.report}: {error}")
    for section in ("fmax", "critical_paths", "utilization"):
        if section not in report:
            fail(f"section '{section}' missing from {args.report}")
    if not report["fmax"]:
        fail("no clock in the fmax section")

    targets = {}
    for item in filter(None, args.targets.split(",")):
        name, value = item.split("=")
        targets[name] = float(value)

    aliases = net_aliases(args.netlist) if args.netlist else {}

    def names_of(clock):
        net = clock.replace("posedge ", "").replace("negedge ", "").replace("$glbnet$", "")
        net = net.replace("$TRELLIS_IO_IN", "")
        found = {net.split("$")[0]}
        for alias in aliases.get(net, ()):
            found.add(alias)
            found.add(alias.split(".")[-1])
        return found

    def plain(clock):
        found = names_of(clock)
        for name in targets:
            if name in found:
                return name
        for item in filter(None, args.crossing_limits.split(",")):
            for name in item.split("=")[0].split(">"):
                if name in found:
                    return name
        return sorted(found, key=len)[0]

    misses = 0
    print("CLOCKS")
    print(f"  {'clock':28s} {'achieved':>9s} {'target':>9s}  result")
    for clock, entry in sorted(report["fmax"].items()):
        try:
            achieved = float(entry["achieved"])
            target = float(targets.get(plain(clock), entry["constraint"]))
        except (KeyError, TypeError, ValueError):
            fail(f"fmax entry for {clock} not understood: {entry}")
        verdict = "met" if achieved >= target else "MISSED"
        misses += achieved < target
        print(f"  {clock:28s} {achieved:9.2f} {target:9.2f}  {verdict}")
    # A clock that only captures pins and hands on to another clock has no
    # path of its own; its crossing limit judges it.
    launching = {plain(path.get("from", "")) for path in report["critical_paths"]}
    for name in targets:
        if any(plain(clock) == name for clock in report["fmax"]):
            continue
        if name not in launching:
            fail(f"target clock {name} not in the report")
        print(f"  {name:28s} {'-':>9s} {targets[name]:9.2f}  no path inside the clock, see its crossings")

    print("\nWORST PATHS")
    crossings = []
    for path in report["critical_paths"]:
        if "from" not in path or "to" not in path or "path" not in path:
            fail("critical path entry not understood")
        lines, total = path_lines(path, args.steps)
        if path["from"] != path["to"]:
            crossings.append((path["from"], path["to"], total))
            continue
        print(f"  {path['from']} -> {path['to']}: {total:.3f} ns")
        print("\n".join(lines))

    print("\nCROSSINGS (routed delay of the worst path per clock pair)")
    if not crossings:
        print("  none reported")
    for source, target, total in sorted(crossings):
        print(f"  {source:32s} -> {target:32s} {total:7.3f} ns")

    for item in filter(None, args.crossing_limits.split(",")):
        pair, limit = item.split("=")
        source, target = pair.split(">")
        found = [total for s, t, total in crossings if plain(s) == source and plain(t) == target]
        if not found:
            fail(f"crossing {source} -> {target} not in the report")
        verdict = "within" if max(found) <= float(limit) else "OVER"
        misses += max(found) > float(limit)
        print(f"  limit {source} -> {target}: {max(found):.3f} ns against {float(limit):.3f} ns, {verdict}")

    print("\nRESOURCES")
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
                 "EHXPLLL", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA"):
        entry = report["utilization"].get(cell)
        if entry is None:
            fail(f"utilisation entry {cell} missing")
        share = 100.0 * entry["used"] / entry["available"] if entry["available"] else 0.0
        print(f"  {cell:14s} {entry['used']:6d} of {entry['available']:6d}  {share:5.1f}%")

    for item in filter(None, args.limits.split(",")):
        cell, limit = item.split("=")
        entry = report["utilization"].get(cell)
        if entry is None:
            fail(f"utilisation entry {cell} missing")
        verdict = "within" if entry["used"] <= int(limit) else "OVER"
        misses += entry["used"] > int(limit)
        print(f"  limit {cell}: {entry['used']} against {int(limit)}, {verdict}")

    if args.log:
        misses += hold_check(args.log)

    print(f"\n{misses} clock(s), crossing(s), limit(s) or hold check(s) missing their target")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
