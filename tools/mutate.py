#!/usr/bin/env python3

import argparse
import concurrent.futures
import glob
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = "tests/mutations.tsv"
DRAWS = "tests/mutation_draws.tsv"
DRAW_COLUMNS = ["first", "last", "seed", "count", "commit", "files"]
# Rows up to this number were drawn before draws were logged. They can only be
# checked against their operator, not replayed.
LAST_UNLOGGED = 13
WORK = "build/mutation"
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
COLUMNS = ["id", "file", "original", "occurrence", "operator", "mutated", "check", "status", "note"]
CHECK_TIMEOUT = 900

# Folders whose untracked files belong to the design, next to the tracked ones
UNTRACKED_FOLDERS = ("rtl/", "tb/", "model/", "flow/", "tools/", "constraints/", "tests/", "doc/", ".ci/")
UNTRACKED_TOP = ("Makefile", "README.md")

# CHECKS
# A check runs in the root of a mutant copy and must exit non-zero on a fault.
# The unit benches without a make target print PASS or FAIL and exit 0 either
# way, so their log is searched for the PASS line. Exit code 125 says that the
# bench did not compile.
VERILATOR_BENCH = ("{{ verilator --binary --timing -Wno-fatal -O2 --top-module {top} -Mdir build/check/{top} "
                   "{sources} > build/check/{top}.build.log 2>&1 || exit 125; }}; "
                   "build/check/{top}/V{top} > build/check/{top}.log; "
                   "tail -n 3 build/check/{top}.log; grep -q '^PASS {top}$' build/check/{top}.log")

CHECKS = {
    "make lib-test": "make --no-print-directory lib-test",
    "make platform-test": "make --no-print-directory platform-test",
    # The pin check needs only the ports of the top, so an elaboration stands
    # in for the synthesis that make pins would otherwise run first.
    "make pins": "mkdir -p build/check build/platform/synth && yosys -q -l build/check/elaborate.log -p "
                 "\"read_slang --empty-blackboxes --top receiver_top $(flow/rtl_files.sh receiver_top); "
                 "hierarchy -top receiver_top; write_json build/platform/synth/receiver_top.json\" "
                 "&& make --no-print-directory -o synth pins",
    "make flow-check": "make --no-print-directory flow-check",
    "rx bench": "mkdir -p build/check && " + VERILATOR_BENCH.format(
        top="tb_rx_port",
        sources="rtl/rx/rx_crc_pkg.sv rtl/rx/rgmii_rx.sv rtl/rx/mac_rx.sv rtl/rx/ip_udp_filter.sv "
                "rtl/rx/transport_check.sv rtl/rx/rx_port.sv +incdir+tb/rx tb/rx/tb_rx_port.sv"),
    "link bench": "mkdir -p build/check && { iverilog -g2012 -o build/check/tb_link_state -s tb_link_state "
                  "tb/rx/tb_link_state.sv rtl/rx/link_state.sv > build/check/tb_link_state.build.log 2>&1 "
                  "|| exit 125; }; vvp -n build/check/tb_link_state > build/check/tb_link_state.log; "
                  "tail -n 3 build/check/tb_link_state.log; grep -q '^PASS tb_link_state$' build/check/tb_link_state.log",
    "tx bench": "mkdir -p build/check && " + VERILATOR_BENCH.format(
        top="tb_tx_status", sources="rtl/rx/rx_crc_pkg.sv rtl/tx/tx_status.sv +incdir+tb/rx tb/tx/tb_tx_status.sv"),
    "merge bench": "mkdir -p build/check && " + VERILATOR_BENCH.format(
        top="tb_path_merge",
        sources="--timescale 1ns/1ps tb/models/ecp5_models.sv rtl/lib/block_ram.sv rtl/merge/merge_port_reader.sv "
                "rtl/merge/merge_ring_writer.sv rtl/merge/merge_tables.sv rtl/merge/path_merge.sv "
                "tb/merge/tb_path_merge.sv"),
    "make t1-test": "make --no-print-directory t1-test",
    "idwt bench": "tb/idwt/run.sh build/check/idwt",
    "video bench": "tb/video/run.sh build/check/video",
}

# Run times on the clean copy, seconds, used only to start the slow ones first
EXPECTED_SECONDS = {"make platform-test": 75, "merge bench": 65, "make t1-test": 80,
                    "rx bench": 60, "link bench": 2, "tx bench": 40, "video bench": 35, "make pins": 35, "make lib-test": 20,
                    "idwt bench": 15, "make flow-check": 1}

# The check that is expected to catch a fault in each file, first match wins
CHECK_OF_FILE = [
    (r"rtl/lib/(async_fifo|sync_bit|sync_reset|pulse_sync|handshake_sync|tick_gen|block_ram)\.sv", "make lib-test"),
    (r"rtl/platform/(sram_ctrl|sram_ctrl_core|sram_io|mem_bridge|clock_reset|soft_stretch)\.sv",
     "make platform-test"),
    (r"rtl/rx/link_state\.sv", "link bench"),
    (r"rtl/rx/[a-z_]+\.sv", "rx bench"),
    (r"rtl/tx/tx_status\.sv", "tx bench"),
    (r"rtl/merge/[a-z_]+\.sv", "merge bench"),
    (r"rtl/t1/[a-z_0-9]+\.sv", "make t1-test"),
    (r"rtl/idwt/[a-z_0-9]+\.sv", "idwt bench"),
    (r"rtl/video/[a-z_]+\.sv", "video bench"),
    (r"constraints/receiver\.lpf", "make pins"),
    (r"flow/(pnr|ooc)\.sh", "make flow-check"),
]

# Stamps of stages that already passed in this tree. A stamp holds the hash of
# its stage's inputs, so the unchanged copy passes at once, and a mutant that
# changes one of those inputs runs the stage again.
SEEDED_BUILD = {
    "make lib-test": ["build/stamps/lib-test"],
    "make platform-test": ["build/stamps/platform-test"],
}


# TABLE FILE
def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def unescape(text):
    return re.sub(r"\\(.)", lambda m: "\t" if m.group(1) == "t" else m.group(1), text)


def read_table(path):
    rows = []
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise SystemExit(f"mutate: {path}: first line must be the header {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise SystemExit(f"mutate: {path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
        row = dict(zip(COLUMNS, (unescape(f) for f in fields)))
        row["occurrence"] = int(row["occurrence"])
        if row["status"] not in ("live", "equivalent", "retired"):
            raise SystemExit(f"mutate: {path}:{number}: status must be live, equivalent or retired")
        if row["status"] == "retired" and not row["note"].strip():
            raise SystemExit(f"mutate: {path}:{number}: a retired row needs its reason in the note")
        if row["check"] not in CHECKS:
            raise SystemExit(f"mutate: {path}:{number}: unknown check '{row['check']}'")
        rows.append(row)
    return rows


def append_rows(path, rows):
    new_file = not os.path.exists(path)
    with open(path, "a") as handle:
        if new_file:
            handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(escape(str(row[c])) for c in COLUMNS) + "\n")


# OPERATORS
# Each operator takes the stripped line, a random generator, the lines above
# it and the device facts, and returns the mutated line, or None when it does
# not apply.
def find_closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return None


def code_part(line):
    return line.split("//", 1)[0]


def invert_condition(line, rng, context, design):
    matches = [m for m in re.finditer(r"\bif\s*\(", code_part(line))]
    if not matches:
        return None
    match = rng.choice(matches)
    open_paren = match.end() - 1
    close_paren = find_closing(line, open_paren)
    if close_paren is None:
        return None
    return line[:open_paren + 1] + "!(" + line[open_paren + 1:close_paren] + ")" + line[close_paren:]


def swap_equality(line, rng, context, design):
    matches = [m for m in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", code_part(line))]
    if not matches:
        return None
    match = rng.choice(matches)
    other = "!=" if match.group(1) == "==" else "=="
    return line[:match.start()] + other + line[match.end():]


def swap_logic(line, rng, context, design):
    matches = [m for m in re.finditer(r"&&|\|\|", code_part(line))]
    if not matches:
        return None
    match = rng.choice(matches)
    other = "||" if match.group(0) == "&&" else "&&"
    return line[:match.start()] + other + line[match.end():]


DECLARATION = re.compile(r"^\s*(input|output|inout|logic|wire|reg|bit|int|parameter|localparam|typedef|"
                         r"genvar|`|module|import|function|task|\w+_t)\b")


def bracket_spans(text):
    spans, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "[":
            if depth == 0:
                start = index
            depth += 1
        elif char == "]" and depth:
            depth -= 1
            if depth == 0:
                spans.append((start, index))
    return spans


def inside(position, spans):
    return any(start < position < end for start, end in spans)


def strip_attributes(code):
    return re.sub(r"\(\*.*?\*\)", "", code)


def step_constant(line, rng, context, design):
    code = code_part(line)
    if DECLARATION.match(strip_attributes(code)) or not code.strip():
        return None
    spans = bracket_spans(code)
    candidates = []
    for m in re.finditer(r"\b(\d+)'([sS]?)([bdh])([0-9a-fA-F_]+)\b", code):
        if not inside(m.start(), spans):
            candidates.append(("sized", m))
    for m in re.finditer(r"(?<!['\w.$])(\d+)(?![\w'.])", code):
        if not inside(m.start(), spans) and not re.search(r"\d'[sS]?[bdh]?[0-9a-fA-F_]*$", code[:m.start()]) \
                and not code[:m.start()].rstrip().endswith("#"):
            candidates.append(("plain", m))
    if not candidates:
        return None
    kind, m = rng.choice(candidates)
    if kind == "plain":
        return line[:m.start()] + str(int(m.group(1)) + 1) + line[m.end():]
    width, signed, base, digits = int(m.group(1)), m.group(2), m.group(3), m.group(4).replace("_", "")
    radix = {"b": 2, "d": 10, "h": 16}[base]
    value = int(digits, radix)
    value = value + 1 if value + 1 < (1 << width) else value - 1
    text = {"b": format(value, "b"), "d": str(value), "h": format(value, "X")}[base]
    return line[:m.start()] + f"{width}'{signed}{base}{text}" + line[m.end():]


def step_index(line, rng, context, design):
    code = code_part(line)
    if DECLARATION.match(strip_attributes(code)):
        return None
    candidates = []
    for start, end in bracket_spans(code):
        for m in re.finditer(r"(?<![\w'])(\d+)(?![\w'])", code[start + 1:end]):
            candidates.append((start + 1 + m.start(), start + 1 + m.end(), int(m.group(1))))
    if not candidates:
        return None
    start, end, value = rng.choice(candidates)
    value = value + 1 if value == 0 or rng.random() < 0.5 else value - 1
    return line[:start] + str(value) + line[end:]


RESET_TEST = re.compile(r"\bif\s*\(\s*[!~]?\s*(\w+_)?(rst|reset)(_\w+)?\s*\)")


def drop_reset_assignment(line, rng, context, design):
    if not re.fullmatch(r"[\w.]+(\[[^\]]*\])*\s*<=\s*[^;]+;", code_part(line).strip()):
        return None
    for previous in reversed(context):
        code = code_part(previous)
        if re.search(r"\belse\b|\bend\b|\balways", code) and not RESET_TEST.search(code):
            return None
        if RESET_TEST.search(code):
            return ";"
    return None


def swap_ports(line, rng, context, design):
    code = code_part(line)
    connections = []
    for m in re.finditer(r"\.(\w+)\s*\(", code):
        close_paren = find_closing(code, m.end() - 1)
        if close_paren is not None:
            connections.append((m.end(), close_paren))
    pairs = [(a, b) for i, a in enumerate(connections) for b in connections[i + 1:]
             if code[a[0]:a[1]].strip() != code[b[0]:b[1]].strip()]
    if not pairs:
        return None
    (a_start, a_end), (b_start, b_end) = rng.choice(pairs)
    return (line[:a_start] + line[b_start:b_end] + line[a_end:b_start] + line[a_start:a_end] + line[b_end:])


def move_ball(line, rng, context, design):
    m = re.search(r'LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+"(\w+)"', line)
    if not m or design is None:
        return None
    balls, used, _ = design
    bank = balls.get(m.group(1))
    others = sorted({b for b in balls.values() if b != bank})
    if bank is None or not others:
        return None
    free = {b: sorted(ball for ball, owner in balls.items() if owner == b and ball not in used) for b in others}
    others = [b for b in others if free[b]]
    if not others:
        return None
    return line[:m.start(1)] + rng.choice(free[rng.choice(others)]) + line[m.end(1):]


def swap_io_type(line, rng, context, design):
    m = re.search(r"IO_TYPE=(LVCMOS25|LVCMOS33)", line)
    if not m:
        return None
    other = "LVCMOS33" if m.group(1) == "LVCMOS25" else "LVCMOS25"
    return line[:m.start(1)] + other + line[m.end(1):]


def number_text(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def change_frequency(line, rng, context, design):
    candidates = [m for m in re.finditer(r'(?:FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+|--freq\s+|(?<=[\s,])\w+=)'
                                         r'([\d.]+)', line)]
    if "--targets" not in line:
        candidates = [m for m in candidates if not m.group(0).endswith("=")]
    if not candidates:
        return None
    m = rng.choice(candidates)
    return line[:m.start(1)] + number_text(float(m.group(1)) * 0.8) + line[m.end(1):]


def drop_lpf(line, rng, context, design):
    m = re.search(r"\s--lpf\s+\S+", line)
    if not m:
        return None
    return line[:m.start()] + line[m.end():]


def change_device(line, rng, context, design):
    options = []
    m = re.search(r"--package\s+(\w+)", line)
    if m:
        packages = sorted(p for p in design[2] if p != m.group(1))
        if packages:
            options.append((m.start(1), m.end(1), rng.choice(packages)))
    m = re.search(r"--speed\s+(\d)", line)
    if m:
        options.append((m.start(1), m.end(1), rng.choice([s for s in "678" if s != m.group(1)])))
    m = re.search(r"--(25|45|85)k\b", line)
    if m:
        options.append((m.start(1), m.end(1), rng.choice([s for s in ("25", "45", "85") if s != m.group(1)])))
    if not options:
        return None
    start, end, text = rng.choice(options)
    return line[:start] + text + line[end:]


def allow_timing_fail(line, rng, context, design):
    m = re.match(r"nextpnr-ecp5\b", line)
    if not m or "--timing-allow-fail" in line:
        return None
    return line[:m.end()] + " --timing-allow-fail" + line[m.end():]


# The fixed list. The kinds say which files an operator applies to.
OPERATORS = [
    ("invert-condition", "rtl", invert_condition),
    ("swap-equality", "rtl", swap_equality),
    ("swap-logic", "rtl", swap_logic),
    ("step-constant", "rtl", step_constant),
    ("step-index", "rtl", step_index),
    ("drop-reset-assignment", "rtl", drop_reset_assignment),
    ("swap-ports", "rtl", swap_ports),
    ("move-ball", "lpf", move_ball),
    ("swap-io-type", "lpf", swap_io_type),
    ("change-frequency", "lpf flow", change_frequency),
    ("drop-lpf", "flow", drop_lpf),
    ("change-device", "flow", change_device),
    ("allow-timing-fail", "flow", allow_timing_fail),
]


def file_kind(path):
    if path.endswith(".sv"):
        return "rtl"
    if path.endswith(".lpf"):
        return "lpf"
    if path.startswith("flow/") or os.path.basename(path) == "Makefile" or path.endswith(".mk"):
        return "flow"
    return None


def check_of(path):
    for pattern, check in CHECK_OF_FILE:
        if re.fullmatch(pattern, path):
            return check
    return None


def apply_operator(function, stripped, rng, context, design):
    result = function(stripped, rng, context, design)
    if result is None or result.strip() == stripped:
        return None
    return result.strip()


def device_facts(lpf_lines):
    try:
        database = json.load(open(IODB))
    except OSError as error:
        raise SystemExit(f"mutate: cannot read the device database {IODB}: {error}")
    metadata = {(m["row"], m["col"], m["pio"]): m["bank"] for m in database["pio_metadata"]}
    package = database["packages"]["CABGA381"]
    balls = {ball: metadata.get((s["row"], s["col"], s["pio"])) for ball, s in package.items()}
    balls = {ball: bank for ball, bank in balls.items() if bank is not None}
    used = set(re.findall(r'SITE\s+"(\w+)"', "\n".join(lpf_lines)))
    return balls, used, list(database["packages"])


def is_comment(stripped):
    return not stripped or stripped.startswith(("//", "#", "/*", "*"))


# DRAW
# A draw is replayed from the logged commit, so its rows must come from the
# same candidates and the same sequence of random choices every time.
def draw_rows(seed, count, files, read_text, taken, next_id):
    rng = random.Random(seed)
    candidates = {}
    for path in files:
        kind = file_kind(path)
        check = check_of(path)
        if kind is None or check is None:
            raise SystemExit(f"mutate: {path} has no operator kind or no check that covers it")
        lines = read_text(path).splitlines()
        design = device_facts(lines) if kind in ("lpf", "flow") else None
        seen = {}
        for number, raw in enumerate(lines):
            stripped = raw.strip()
            occurrence = seen.get(stripped, 0)
            seen[stripped] = occurrence + 1
            if is_comment(stripped) or (path, stripped, occurrence) in taken:
                continue
            context = [line.strip() for line in lines[max(0, number - 6):number]]
            usable = [(name, function) for name, kinds, function in OPERATORS
                      if kind in kinds.split() and apply_operator(function, stripped, random.Random(0), context,
                                                                  design)]
            if usable:
                candidates.setdefault(path, []).append((stripped, occurrence, usable, context, design))

    if not candidates:
        raise SystemExit("mutate: no line of the named files takes any operator")
    rows = []
    for _ in range(count):
        live_files = [f for f in files if candidates.get(f)]
        if not live_files:
            break
        path = rng.choice(live_files)
        choice = rng.randrange(len(candidates[path]))
        stripped, occurrence, usable, context, design = candidates[path].pop(choice)
        name, function = rng.choice(usable)
        mutated = apply_operator(function, stripped, rng, context, design)
        if mutated is None:
            raise SystemExit(f"mutate: {name} gave no mutant of {path}: {stripped}")
        rows.append({"id": f"M{next_id:03d}", "file": path, "original": stripped, "occurrence": occurrence,
                     "operator": name, "mutated": mutated, "check": check_of(path), "status": "live",
                     "note": f"draw seed {seed}"})
        next_id += 1
    return rows


def git(*arguments):
    return subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)


def read_draws(path):
    draws = []
    if not os.path.exists(path):
        return draws
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != DRAW_COLUMNS:
        raise SystemExit(f"mutate: {path}: first line must be the header {' '.join(DRAW_COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(DRAW_COLUMNS):
            raise SystemExit(f"mutate: {path}:{number}: {len(fields)} fields, {len(DRAW_COLUMNS)} expected")
        entry = dict(zip(DRAW_COLUMNS, fields))
        entry["first"], entry["last"] = int(entry["first"][1:]), int(entry["last"][1:])
        entry["seed"], entry["count"] = int(entry["seed"]), int(entry["count"])
        entry["files"] = entry["files"].split()
        draws.append(entry)
    return draws


def draw(args):
    os.chdir(ROOT)
    table = args.table
    rows = read_table(table)
    taken = {(r["file"], r["original"], r["occurrence"]) for r in rows}

    files = []
    for pattern in args.files:
        matched = sorted(glob.glob(pattern))
        if not matched:
            raise SystemExit(f"mutate: no file matches {pattern}")
        files += [f for f in matched if f not in files]

    # The draw must be replayable, so it reads only committed text
    commit = git("rev-parse", "HEAD").stdout.strip()
    changed = git("status", "--porcelain", "--", table, DRAWS, *files).stdout.strip()
    if not commit or changed:
        raise SystemExit(f"mutate: commit the table, the draw log and the named files before drawing\n{changed}")

    next_id = max([int(r["id"][1:]) for r in rows] + [0]) + 1
    new_rows = draw_rows(args.seed, args.count, files, lambda path: open(path).read(), taken, next_id)
    if not new_rows:
        raise SystemExit("mutate: the draw gave no row")
    append_rows(table, new_rows)
    new_log = not os.path.exists(DRAWS)
    with open(DRAWS, "a") as handle:
        if new_log:
            handle.write("\t".join(DRAW_COLUMNS) + "\n")
        handle.write("\t".join([new_rows[0]["id"], new_rows[-1]["id"], str(args.seed), str(args.count), commit,
                                " ".join(files)]) + "\n")
    for row in new_rows:
        print(f"{row['id']} {row['file']} {row['operator']}: {row['original']}  ->  {row['mutated']}")
    print(f"mutate: {len(new_rows)} rows added to {table}, draw logged in {DRAWS}")
    return 0


# PROVENANCE
# Every row must be the output of a draw. A logged draw is replayed on the
# text of its commit; an older row is only tested against its operator.
def operator_gives(row, tries=5000):
    functions = {name: function for name, _, function in OPERATORS}
    if row["operator"] not in functions:
        return False
    path = os.path.join(ROOT, row["file"])
    lines = open(path).read().splitlines() if os.path.isfile(path) else []
    number = locate(lines, row["original"], row["occurrence"])
    context = [line.strip() for line in lines[max(0, number - 6):number]] if number is not None else []
    kind = file_kind(row["file"])
    design = device_facts(lines) if kind in ("lpf", "flow") else None
    for seed in range(tries):
        if apply_operator(functions[row["operator"]], row["original"], random.Random(seed), context,
                          design) == row["mutated"]:
            return True
    return False


def provenance(rows, draws):
    problems = []
    by_number = {int(r["id"][1:]): r for r in rows}
    logged = set()
    for entry in draws:
        numbers = range(entry["first"], entry["last"] + 1)
        logged.update(numbers)
        if git("cat-file", "-e", entry["commit"] + "^{commit}").returncode != 0:
            problems.append(f"draw M{entry['first']:03d}-M{entry['last']:03d}: commit {entry['commit']} "
                            f"is not in this clone's history, so the draw cannot be replayed")
            continue

        def read_text(path, commit=entry["commit"]):
            shown = git("show", f"{commit}:{path}")
            if shown.returncode != 0:
                raise SystemExit(f"mutate: {path} is not in commit {commit}")
            return shown.stdout

        taken = {(r["file"], r["original"], r["occurrence"]) for n, r in by_number.items() if n < entry["first"]}
        replayed = draw_rows(entry["seed"], entry["count"], entry["files"], read_text, taken, entry["first"])
        keys = ("file", "original", "occurrence", "operator", "mutated")
        for number in numbers:
            row = by_number.get(number)
            match = [r for r in replayed if r["id"] == f"M{number:03d}"]
            if row is None:
                problems.append(f"M{number:03d}: logged as drawn but missing from the table")
            elif not match or any(match[0][k] != row[k] for k in keys):
                problems.append(f"{row['id']}: the logged draw (seed {entry['seed']}) does not give this row")
    for number, row in sorted(by_number.items()):
        if number in logged or row["status"] == "retired":
            continue
        if number > LAST_UNLOGGED:
            problems.append(f"{row['id']}: no logged draw gives this row")
        elif not operator_gives(row):
            problems.append(f"{row['id']}: {row['operator']} does not give this text from its line")
    return problems


# RUN
def repository_files():
    tracked = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, check=True, capture_output=True,
                             text=True).stdout.split("\0")
    others = subprocess.run(["git", "ls-files", "-z", "--others", "--exclude-standard"], cwd=ROOT, check=True,
                            capture_output=True, text=True).stdout.split("\0")
    others = [f for f in others if f.startswith(UNTRACKED_FOLDERS) or f in UNTRACKED_TOP]
    files = sorted({f for f in tracked + others if f and not f.startswith("build")})
    return [f for f in files if os.path.isfile(os.path.join(ROOT, f)) or os.path.islink(os.path.join(ROOT, f))]


def make_copy(destination, files, seeded=()):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    for path in files:
        target = os.path.join(destination, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, path), target, follow_symlinks=False)
    for path in seeded:
        source = os.path.join(ROOT, path)
        target = os.path.join(destination, path)
        if os.path.isdir(source):
            shutil.copytree(source, target)
        elif os.path.isfile(source):
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(source, target)


def locate(lines, original, occurrence):
    seen = 0
    for number, line in enumerate(lines):
        if line.strip() == original:
            if seen == occurrence:
                return number
            seen += 1
    return None


def module_of(path):
    m = re.search(r"^\s*module\s+(\w+)", open(path).read(), re.M)
    return m.group(1) if m else None


def build_probe(copy, path):
    """Command that shows whether the file still builds, or None when nothing needs building."""
    kind = file_kind(path)
    if kind == "rtl":
        module = module_of(os.path.join(copy, path))
        if module is None:
            return None
        return (f"verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --timing --timescale 1ns/1ps "
                f"--top-module {module} tb/models/ecp5_models.sv $(flow/rtl_files.sh {module} "
                f"| sed 's|rtl/lib/ecp5_cells.sv||')")
    if path.endswith(".sh"):
        return f"bash -n {path}"
    if kind == "flow":
        return "make -n lint > /dev/null"
    return None


def first_complaint(log):
    for line in open(log, errors="replace"):
        if re.search(r"\b(FAIL|FAULT|ERROR|Error|error|Assertion|mismatch)\b", line) and not line.startswith("$ "):
            return ": " + line.strip()[:110]
    return ""


def run_command(command, cwd, log, timeout):
    start = time.time()
    with open(log, "w") as handle:
        handle.write(f"$ {command}\n")
        handle.flush()
        try:
            process = subprocess.Popen(["bash", "-o", "pipefail", "-c", command], cwd=cwd, stdout=handle,
                                       stderr=subprocess.STDOUT, start_new_session=True)
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            code = "timeout"
    return code, time.time() - start


def baseline_folder(work, check):
    return os.path.join(work, "baseline-" + re.sub(r"\W+", "-", check))


def run_baseline(check, work, files):
    copy = baseline_folder(work, check)
    make_copy(copy, files, SEEDED_BUILD.get(check, ()))
    code, seconds = run_command(CHECKS[check], copy, copy + ".log", CHECK_TIMEOUT)
    return code, seconds


def run_row(row, work, files):
    copy = os.path.join(work, row["id"])
    make_copy(copy, files, SEEDED_BUILD.get(row["check"], ()))
    path = os.path.join(copy, row["file"])
    if not os.path.isfile(path):
        return "line gone", "file not found", 0.0
    text = open(path).read()
    lines = text.splitlines()
    number = locate(lines, row["original"], row["occurrence"])
    if number is None:
        return "line gone", "original text not found", 0.0

    # The probe must pass on the unchanged file, or every mutant would look
    # like one that does not build.
    probe = build_probe(copy, row["file"])
    if probe:
        code, _ = run_command(probe, copy, copy + ".build.log", CHECK_TIMEOUT)
        if code != 0:
            return "probe error", f"the unchanged file does not build, see {copy}.build.log", 0.0

    indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
    lines[number] = indent + row["mutated"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + ("\n" if text.endswith("\n") else ""))

    if probe:
        code, _ = run_command(probe, copy, copy + ".build.log", CHECK_TIMEOUT)
        if code != 0:
            return "does not build", f"see {copy}.build.log", 0.0

    code, seconds = run_command(CHECKS[row["check"]], copy, copy + ".log", CHECK_TIMEOUT)
    if code == "timeout":
        return "time-out", f"no verdict in {CHECK_TIMEOUT} s", seconds
    if code == 125:
        return "does not build", "the bench did not compile", seconds
    if code in (126, 127):
        return "check error", f"exit {code}, a command was not found or not runnable", seconds
    if code != 0:
        return "caught", f"exit {code}{first_complaint(copy + '.log')}", seconds
    return "missed", "check passed on the mutant", seconds


def run(args):
    os.chdir(ROOT)
    rows = read_table(args.table)
    problems = provenance(rows, read_draws(DRAWS)) if not args.only else []
    if args.only:
        rows = [r for r in rows if r["id"] in args.only]
    retired = [r for r in rows if r["status"] == "retired"]
    rows = [r for r in rows if r["status"] != "retired"]
    if not rows:
        print(f"mutate: no rows in {args.table}")
        print("0 passed, 1 failed")
        return 1
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    files = repository_files()

    # The clean copy must pass every check, or a caught mutant proves nothing.
    # Slow checks start first, so that the stage ends soon after the slowest.
    checks = sorted({r["check"] for r in rows}, key=lambda c: -EXPECTED_SECONDS.get(c, 60))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        baselines, results = {}, {}
        for check in checks:
            baselines[check] = pool.submit(run_baseline, check, work, files)
            for row in rows:
                if row["check"] == check:
                    results[row["id"]] = pool.submit(run_row, row, work, files)
        baselines = {check: baselines[check].result() for check in sorted(baselines)}
        results = {key: future.result() for key, future in results.items()}

    passed = failed = 0
    for problem in problems:
        failed += 1
        print(f"FAIL    {problem}")
    for row in retired:
        print(f"retired {row['id']} {row['file']}: {row['note']}")
    for check, (code, seconds) in baselines.items():
        if code == 0:
            print(f"clean   {check}: passes ({seconds:.0f} s)")
        else:
            print(f"FAIL    {check}: fails on the clean copy ({code}), see {baseline_folder(work, check)}.log")
    planted = {"rtl": 0, "lpf": 0, "flow": 0}
    for row in rows:
        verdict, detail, seconds = results[row["id"]]
        clean = baselines[row["check"]][0] == 0
        label = f"{row['id']} {row['file']} {row['operator']} by {row['check']}"
        # A bench that does not compile proves nothing when the clean copy fails too
        # A row whose line was rewritten no longer tests anything, so the
        # table must be redrawn before the stage passes.
        if verdict == "line gone":
            failed += 1
            print(f"FAIL    {label}: {verdict} ({detail}), redraw the row")
            continue
        if verdict == "does not build" and (clean or detail.startswith("see ")):
            passed += 1
            print(f"removable {label}: {verdict} ({detail})")
            continue
        if verdict == "probe error":
            failed += 1
            print(f"FAIL    {label}: {detail}")
            continue
        if not clean:
            failed += 1
            print(f"FAIL    {label}: the check fails without the mutation")
            continue
        if row["status"] == "equivalent":
            if verdict == "missed":
                passed += 1
                print(f"equivalent {label}: not caught, as recorded ({seconds:.0f} s)")
            else:
                failed += 1
                print(f"FAIL    {label}: marked equivalent but {verdict} ({detail})")
            continue
        if verdict == "caught":
            passed += 1
            planted[file_kind(row["file"])] += 1
            print(f"caught  {label} ({detail}, {seconds:.0f} s)")
        else:
            failed += 1
            print(f"FAIL    {label}: {verdict} ({detail}, {seconds:.0f} s)")

    # At least three planted faults caught, one of them in constraints or flow
    if not args.only:
        if sum(planted.values()) < 3:
            failed += 1
            print(f"FAIL    only {sum(planted.values())} live rows caught, at least 3 are needed")
        if planted["lpf"] + planted["flow"] < 1:
            failed += 1
            print("FAIL    no live row in the constraints or flow settings was caught")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def verify(args):
    os.chdir(ROOT)
    problems = provenance(read_table(args.table), read_draws(args.draws))
    for problem in problems:
        print(f"FAIL    {problem}")
    print(f"mutate: {len(problems)} rows without a draw that gives them")
    return 1 if problems else 0


def check(args):
    return subprocess.call(["bash", "-o", "pipefail", "-c", CHECKS[args.name]])


def operators(args):
    for name, kinds, _ in OPERATORS:
        print(f"{name:24s} {kinds}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Plant faults from a fixed operator list and require the checks "
                                                 "to catch them.")
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw", help="append randomly drawn rows to the table")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, required=True)
    drawing.add_argument("--files", nargs="+", required=True)
    drawing.add_argument("--table", default=TABLE)
    drawing.set_defaults(handler=draw)
    running = commands.add_parser("run", help="run every row, each in its own copy of the repository")
    running.add_argument("--table", default=TABLE)
    running.add_argument("--work", default=WORK)
    running.add_argument("--jobs", type=int, default=3)
    running.add_argument("--only", nargs="+")
    running.set_defaults(handler=run)
    verifying = commands.add_parser("verify", help="replay the logged draws and test every row against them")
    verifying.add_argument("--table", default=TABLE)
    verifying.add_argument("--draws", default=DRAWS)
    verifying.set_defaults(handler=verify)
    checking = commands.add_parser("check", help="run one named check in the current folder")
    checking.add_argument("name", choices=sorted(CHECKS))
    checking.set_defaults(handler=check)
    listing = commands.add_parser("operators", help="print the operator list")
    listing.set_defaults(handler=operators)
    args = parser.parse_args()
    return args.handler(args)


if __name__ == "__main__":
    sys.exit(main())
