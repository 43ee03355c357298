#!/usr/bin/env python3

import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict

VOLTAGE = {"LVCMOS33": 3.3, "LVTTL33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8,
           "LVCMOS15": 1.5, "LVCMOS12": 1.2}

# Flash ports must sit on the balls that the configuration engine uses.
FLASH_FUNCTION = {"flash_cs_n": "CSSPIN", "flash_mosi": "MOSI", "flash_miso": "MISO"}


def parse_lpf(path, faults):
    locate, iotype, frequency = {}, {}, {}
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        if not line.endswith(";"):
            faults.append(f"{path}:{number}: statement without ';': {line}")
            continue
        body = line[:-1].strip()
        m = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', body)
        if m:
            if m.group(1) in locate:
                faults.append(f"{path}:{number}: {m.group(1)} located twice")
            locate[m.group(1)] = m.group(2)
            continue
        m = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)*)', body)
        if m:
            fields = dict(re.findall(r"(\w+)=(\w+)", m.group(2)))
            if "IO_TYPE" not in fields:
                faults.append(f"{path}:{number}: IOBUF without IO_TYPE")
            iotype[m.group(1)] = fields
            continue
        m = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s+MHZ', body)
        if m:
            frequency[(m.group(1), m.group(2))] = float(m.group(3))
            continue
        faults.append(f"{path}:{number}: statement not understood: {body}")
    return locate, iotype, frequency


def top_ports(path, top, faults):
    design = json.load(open(path))
    module = design["modules"].get(top)
    if module is None:
        faults.append(f"{path}: no module {top}")
        return {}
    ports = {}
    for name, port in module["ports"].items():
        ports[name] = (port["direction"], len(port["bits"]))
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, width) in ports.items():
        if width == 1:
            bits[name] = (name, direction)
        else:
            for i in range(width):
                bits[f"{name}[{i}]"] = (name, direction)
    return bits


def parse_interface(path, faults):
    """Rows of the port table and the per-bank counts from the interface note."""
    text = open(path).read()
    start = text.find("Ports and banks")
    end = text.find("\nClocks\n", start)
    if start < 0 or end < 0:
        faults.append(f"{path}: section 'Ports and banks' not found")
        return [], {}
    section = text[start:end]
    rows = []
    for block in re.split(r"\n   \* - ", section)[1:]:
        cells = [c.strip() for c in re.split(r"\n     - ", block)]
        if len(cells) < 5 or cells[0] == "Port":
            continue
        names = re.findall(r"``([^`]+)``", cells[0])
        try:
            width = int(cells[1])
            banks = [int(b) for b in re.findall(r"\d+", cells[3])]
        except ValueError:
            faults.append(f"{path}: port row not understood: {cells[:5]}")
            continue
        rows.append({"names": names, "width": width, "banks": banks, "standard": cells[4]})
    counts = {}
    m = re.search(r"That is (\d+) of the (\d+) I/O[^:]*:(.*?)\.\n", section, re.S)
    if not m:
        faults.append(f"{path}: per-bank I/O count sentence not found")
    else:
        for count, banks in re.findall(r"(\d+) in banks? ([\d, and]+?)(?=,| and \d+ in|$)",
                                       " ".join(m.group(3).split())):
            counts[tuple(int(b) for b in re.findall(r"\d+", banks))] = int(count)
        counts["total"] = int(m.group(1))
    if not rows:
        faults.append(f"{path}: no port rows found")
    return rows, counts


def main():
    parser = argparse.ArgumentParser(description="Check the pin constraints against the top-level ports, the device database and the interface note.")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--json", required=True, help="yosys JSON with the top-level ports")
    parser.add_argument("--top", default="receiver_top")
    parser.add_argument("--iodb", required=True)
    parser.add_argument("--package", default="CABGA381")
    parser.add_argument("--interface", required=True)
    args = parser.parse_args()

    faults = []
    locate, iotype, frequency = parse_lpf(args.lpf, faults)
    ports = top_ports(args.json, args.top, faults)
    bits = port_bits(ports)
    database = json.load(open(args.iodb))
    package = database["packages"].get(args.package)
    if package is None:
        print(f"FAULT: package {args.package} not in {args.iodb}")
        return 1
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}

    def ball_info(ball):
        site = package.get(ball)
        if site is None:
            return None
        return metadata.get((site["row"], site["col"], site["pio"]))

    # Every port bit has a ball and a standard, every constraint a port.
    for bit in bits:
        if bit not in locate:
            faults.append(f"{bit}: no LOCATE")
        if bit not in iotype:
            faults.append(f"{bit}: no IOBUF")
    for name in set(locate) | set(iotype):
        if name not in bits:
            faults.append(f"{name}: constrained but not a port of {args.top}")

    # Balls exist, are used once, and banks keep one voltage.
    users = defaultdict(list)
    bank_voltage = defaultdict(set)
    bank_count = defaultdict(int)
    for name, ball in locate.items():
        users[ball].append(name)
        info = ball_info(ball)
        if info is None:
            faults.append(f"{name}: ball {ball} not in package {args.package}")
            continue
        bank = info["bank"]
        bank_count[bank] += 1
        standard = iotype.get(name, {}).get("IO_TYPE")
        if standard not in VOLTAGE:
            faults.append(f"{name}: I/O standard {standard} not known")
        else:
            bank_voltage[bank].add(VOLTAGE[standard])
        if name in FLASH_FUNCTION and FLASH_FUNCTION[name] not in info.get("function", ""):
            faults.append(f"{name}: ball {ball} is not the {FLASH_FUNCTION[name]} configuration ball")
        if name in bits and bits[name][1] == "input" and "DRIVE" in iotype.get(name, {}):
            faults.append(f"{name}: DRIVE set on an input")
    for ball, names in users.items():
        if len(names) > 1:
            faults.append(f"ball {ball} used by {', '.join(sorted(names))}")
    for bank, voltages in bank_voltage.items():
        if len(voltages) > 1:
            faults.append(f"bank {bank} mixes {sorted(voltages)} V")

    # RGMII receive clocks on PCLK balls, and every clock port has a frequency.
    for name in bits:
        if re.fullmatch(r"rgmii_\w_rxc", name):
            info = ball_info(locate.get(name, ""))
            if info is None or not info.get("function", "").startswith("PCLKT"):
                faults.append(f"{name}: not on a PCLK true ball")
    for clock in [n for n in bits if re.fullmatch(r"rgmii_\w_rxc|ref_clk", n)]:
        if ("PORT", clock) not in frequency:
            faults.append(f"{clock}: no FREQUENCY")

    # Ports against the interface note, port by port and bank by bank.
    rows, counts = parse_interface(args.interface, faults)
    matched = set()
    for row in rows:
        members = [p for p in ports if any(fnmatch.fnmatchcase(p, n) for n in row["names"])]
        width = sum(ports[p][1] for p in members)
        if width != row["width"]:
            faults.append(f"interface row {row['names']}: {width} bits in the design, "
                          f"{row['width']} in the note")
        for port in members:
            matched.add(port)
            for bit, (owner, _) in bits.items():
                if owner != port or bit not in locate:
                    continue
                info = ball_info(locate[bit])
                if info and info["bank"] not in row["banks"]:
                    faults.append(f"{bit}: bank {info['bank']}, the note says {row['banks']}")
                standard = iotype.get(bit, {}).get("IO_TYPE")
                if standard != row["standard"]:
                    faults.append(f"{bit}: {standard}, the note says {row['standard']}")
    for port in ports:
        if port not in matched:
            faults.append(f"{port}: not in the interface note")
    for banks, expected in counts.items():
        if banks == "total":
            used = sum(bank_count.values())
        else:
            used = sum(bank_count[b] for b in banks)
        label = "all banks" if banks == "total" else "bank " + "+".join(map(str, banks))
        print(f"{label:12s} {used:4d} used, note {expected}")
        if used != expected:
            faults.append(f"{label}: {used} I/O used, the note gives {expected}")
    for bank in sorted(bank_count):
        voltage = "/".join(str(v) for v in sorted(bank_voltage[bank]))
        print(f"bank {bank}: {bank_count[bank]} of "
              f"{sum(1 for b in package if ball_info(b)['bank'] == bank)} balls, {voltage} V")

    for fault in faults:
        print(f"FAULT: {fault}")
    print(f"check_pins: {len(bits)} port bits, {len(locate)} located, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
