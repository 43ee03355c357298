#!/usr/bin/env python3

import argparse
import json
import re
import sys
from collections import defaultdict

BEGIN = ".. BEGIN GENERATED TABLES"
END = ".. END GENERATED TABLES"
DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"
VOLTAGE = {"LVCMOS33": "3.3 V", "LVCMOS25": "2.5 V"}


class PlanError(Exception):
    pass


def read_lpf(path):
    locate, standard, settings = {}, {}, {}
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', line)
        if match:
            locate[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"(.*);', line)
        if match:
            fields = dict(re.findall(r"(\w+)=(\w+)", match.group(2)))
            if "IO_TYPE" not in fields:
                raise PlanError(f"{path}:{number}: IOBUF without IO_TYPE")
            standard[match.group(1)] = fields.pop("IO_TYPE")
            settings[match.group(1)] = " ".join(f"{k}={v}" for k, v in fields.items() if v != "NONE")
            continue
        if re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"[^"]+"\s+[\d.]+\s+MHZ\s*;', line):
            continue
        raise PlanError(f"{path}:{number}: statement not understood: {line}")
    return locate, standard, settings


def read_ports(path):
    text = open(path).read()
    start = text.index("module receiver_top")
    parameters = re.match(r"module\s+receiver_top\s*#\s*\(", text[start:])
    if parameters:
        start = re.compile(r"\)\s*\(").search(text, start).start() + 1
    start = text.index("(", start)
    header = text[start + 1:text.index(");", start)]
    ports = {}
    for line in header.split("\n"):
        line = line.split("//", 1)[0]
        match = re.match(r"\s*(input|output|inout)\s+(?:logic|wire)\s*(?:\[(\d+):0\])?\s*(\w+)\s*,?\s*$", line)
        if not match:
            if line.strip():
                raise PlanError(f"{path}: port line not understood: {line.strip()}")
            continue
        direction, msb, name = match.groups()
        if msb:
            for bit in range(int(msb) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise PlanError(f"{path}: no ports found")
    return ports


def read_balls(path):
    database = json.load(open(path))
    if PACKAGE not in database.get("packages", {}):
        raise PlanError(f"{path}: package {PACKAGE} missing")
    sites = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    balls = {}
    for ball, place in database["packages"][PACKAGE].items():
        meta = sites.get((place["row"], place["col"], place["pio"]))
        if meta is None:
            raise PlanError(f"{path}: ball {ball} has no PIO entry")
        balls[ball] = meta
    return balls


def ball_key(ball):
    match = re.fullmatch(r"([A-Z]+)(\d+)", ball)
    return (match.group(1), int(match.group(2))) if match else (ball, 0)


def port_key(port):
    match = re.fullmatch(r"(.+)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def table(header, rows, indent=""):
    lines = [f"{indent}.. list-table::", f"{indent}   :header-rows: 1", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            mark = "*" if column == 0 else " "
            text = str(cell) if str(cell) else ""
            lines.append(f"{indent}   {mark} - {text}".rstrip())
    return lines


def build(lpf, top, database):
    locate, standard, settings = read_lpf(lpf)
    ports = read_ports(top)
    balls = read_balls(database)

    unplaced = sorted(set(ports) - set(locate), key=port_key)
    unknown = sorted(set(locate) - set(ports), key=port_key)
    if unplaced or unknown:
        raise PlanError(f"ports without a ball: {unplaced}, balls for unknown ports: {unknown}")
    taken = defaultdict(list)
    for port, ball in locate.items():
        if ball not in balls:
            raise PlanError(f"{port}: ball {ball} is not an I/O of {PACKAGE}")
        if port not in standard:
            raise PlanError(f"{port}: no IO_TYPE")
        taken[ball].append(port)
    shared = {ball: names for ball, names in taken.items() if len(names) > 1}
    if shared:
        raise PlanError(f"balls used twice: {shared}")

    bank_ports = defaultdict(list)
    for port, ball in locate.items():
        bank_ports[balls[ball]["bank"]].append(port)
    bank_voltage = {}
    for bank, names in bank_ports.items():
        levels = {VOLTAGE.get(standard[name], standard[name]) for name in names}
        if len(levels) != 1:
            raise PlanError(f"bank {bank} mixes {sorted(levels)}")
        bank_voltage[bank] = levels.pop()

    bank_total = defaultdict(int)
    for meta in balls.values():
        bank_total[meta["bank"]] += 1

    out = []
    out.append("Bank summary")
    out.append("~~~~~~~~~~~~")
    out.append("")
    rows = []
    for bank in sorted(bank_total):
        used = len(bank_ports.get(bank, []))
        rows.append([bank, bank_voltage.get(bank, "unused"), bank_total[bank], used, bank_total[bank] - used])
    rows.append(["all", "", sum(bank_total.values()), len(locate), sum(bank_total.values()) - len(locate)])
    out += table(["Bank", "VCCIO", "Balls", "Used", "Free"], rows)
    out.append("")

    out.append("Clock-capable balls in use")
    out.append("~~~~~~~~~~~~~~~~~~~~~~~~~~")
    out.append("")
    rows = []
    for ball in sorted(balls, key=ball_key):
        function = balls[ball].get("function", "")
        if "PCLK" in function and ball in taken:
            rows.append([ball, balls[ball]["bank"], function, f"``{taken[ball][0]}``"])
    out += table(["Ball", "Bank", "Function", "Port"], rows)
    out.append("")

    direction_name = {"input": "in", "output": "out", "inout": "inout"}
    for bank in sorted(bank_ports):
        title = f"Bank {bank}"
        out.append(title)
        out.append("~" * len(title))
        out.append("")
        rows = []
        for port in sorted(bank_ports[bank], key=lambda name: ball_key(locate[name])):
            ball = locate[port]
            rows.append([ball, f"``{port}``", direction_name[ports[port]], standard[port], settings[port]])
        out += table(["Ball", "Port", "Dir", "Standard", "Settings"], rows)
        out.append("")

    out.append("Free balls")
    out.append("~~~~~~~~~~")
    out.append("")
    rows = []
    for bank in sorted(bank_total):
        free = sorted((b for b, m in balls.items() if m["bank"] == bank and b not in taken), key=ball_key)
        labels = [f"{b} ({balls[b]['function']})" if balls[b].get("function") else b for b in free]
        rows.append([bank, ", ".join(labels) if labels else "none"])
    out += table(["Bank", "Balls"], rows)
    out.append("")
    return out


def splice(document, generated):
    text = open(document).read().split("\n")
    try:
        start = text.index(BEGIN)
        stop = text.index(END)
    except ValueError:
        raise PlanError(f"{document}: markers '{BEGIN}' and '{END}' not found")
    if stop < start:
        raise PlanError(f"{document}: end marker before begin marker")
    return text[:start + 1] + [""] + generated + text[stop:]


def main():
    parser = argparse.ArgumentParser(description="Pin and bank tables of doc/pin_plan.rst.")
    parser.add_argument("document")
    parser.add_argument("--lpf", default="constraints/receiver.lpf")
    parser.add_argument("--top", default="rtl/receiver_top.sv")
    parser.add_argument("--database", default=DATABASE)
    parser.add_argument("--check", action="store_true", help="fail when the document differs")
    args = parser.parse_args()

    try:
        generated = build(args.lpf, args.top, args.database)
        new = splice(args.document, generated)
    except (OSError, ValueError, KeyError, PlanError) as error:
        print(f"pin_plan: {error}", file=sys.stderr)
        return 1

    old = open(args.document).read().split("\n")
    if args.check:
        if old != new:
            print(f"pin_plan: {args.document} is out of date, run tools/pin_plan.py {args.document}",
                  file=sys.stderr)
            return 1
        print("pin_plan: tables up to date")
        return 0
    open(args.document, "w").write("\n".join(new))
    print(f"pin_plan: {args.document} updated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
