#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))

# CONDITIONS OF THE TIMED SCENARIOS
# Timing decides what these scenarios show, so a run that passes must also
# show that the receiver reached the state the scenario is named after. Each
# row is a description, an observation (a register address, or one of the
# bench summary figures below) and its least and greatest allowed value.
CONDITIONS = {
    "dr01_drop_fifo_busy": [
        ("port A reset by its link drop", "reset_ends", 1, None),
        ("FIFO B overflowed behind the full ring", 0x25, 1, None),
        ("a frame skipped at the latency limit", 0x42, 1, None),
    ],
    "skipped_frame_reuse": [
        ("a frame skipped at the latency limit", 0x42, 1, None),
        ("the head restart taken", 0x35, 1, 1),
        ("datagrams declared lost", 0x33, 1, None),
        ("damaged tiles shown after the restart", 0x43, 1, None),
    ],
    "murphi_c3_always_second_link": [
        ("the decoders held and let go", "hold_changes", 2, 2),
        ("the datagram beyond the held ring accepted", 0x30, 1025, None),
        ("no datagram declared lost", 0x33, 0, 0),
        ("frames shown after the hold", "frames_out", 1, None),
    ],
    "murphi_c4_both_ports_reset_draining": [
        ("the decoders held and let go", "hold_changes", 2, 2),
        ("both ports left reset after the links came back", "reset_ends", 2, None),
        ("the frames sent while both links were down declared lost", 0x33, 1, None),
        ("frames shown after the hold", "frames_out", 1, None),
    ],
}

# EXPECTATIONS FROM THE STIMULUS
# Rows as above, for scenarios whose outcome follows from the traces alone,
# so they hold whatever the model predicts. A frame's figures come from its
# trailer, and its latency error is the trailer latency less the whole 10 us
# units from the end of its last datagram on the wire to its line 0.
CONDITIONS.update({
    "restart_twice_skewed": [
        ("no datagram lost", 0x33, 0, 0),
        ("no receive FIFO overflow on port A", 0x15, 0, 0),
        ("port B drops only stream S+2 datagrams that link A delivers", 0x25, 0, 34),
        ("frame 20 shown clean", "frame 20 damaged tiles", 0, 0),
        ("frame 20 reports no lost datagram", "frame 20 lost datagrams", 0, 0),
    ],
    "restart_during_decode": [
        ("no datagram lost", 0x33, 0, 0),
        ("no receive FIFO overflow on port A", 0x15, 0, 0),
        ("no receive FIFO overflow on port B", 0x25, 0, 0),
        ("frame 5 shown clean", "frame 5 damaged tiles", 0, 0),
        ("frame 5 reports no lost datagram", "frame 5 lost datagrams", 0, 0),
        ("frame 6 shown clean", "frame 6 damaged tiles", 0, 0),
    ],
    "burst_both_links_skew": [
        ("exactly the four datagrams missing on both links lost", 0x33, 4, 4),
        ("no receive FIFO overflow on port A", 0x15, 0, 0),
        ("no receive FIFO overflow on port B", 0x25, 0, 0),
        ("frame 4 shown clean", "frame 4 damaged tiles", 0, 0),
        ("frame 4 with no rolled-back code-block", "frame 4 rolled back", 0, 0),
    ],
    "restart_one_link_latency": [
        ("no datagram lost", 0x33, 0, 0),
        ("frame 1 latency from its datagram on link A", "frame 1 latency error", -1, 1),
        ("LATENCY_LAST from the datagram on link A", "latency_last error", -1, 1),
    ],
    "four_decoder_frame": [
        ("frame 0 shown clean", "frame 0 damaged tiles", 0, 0),
    ],
})

FRAME_LINE = re.compile(r"  frame shown (\d+): line 0 at [\d.]+ us, damaged tiles (\d+), lost datagrams (\d+), "
                        r"rolled back (\d+), lost blocks (\d+), latency (\d+)(?:, last datagram to line 0 (\d+))?$")

SUMMARY_FIGURES = {
    "frames_out": r"frames out (\d+) of \d+ expected",
    "reset_ends": r"reset ends with an access (\d+)",
    "hold_changes": r"decoder hold changes (\d+)",
}


def observations(output):
    """Figures of one bench run, and the lines that could not be read."""
    seen = {}
    unread = []
    for key, pattern in SUMMARY_FIGURES.items():
        match = re.search(pattern, output)
        if match:
            seen[key] = int(match.group(1))
    match = re.search(r"^  registers at the end:(.*)$", output, re.M)
    for word in (match.group(1) if match else "").split():
        pair = re.fullmatch(r"0x([0-9A-F]{2})=(\d+)", word)
        if not pair:
            unread.append(f"register reading '{word}'")
            continue
        value = int(pair.group(2))
        # A read with STALE set carries no count
        if not value >> 31:
            seen[int(pair.group(1), 16)] = value
    last_error = None
    for line in output.splitlines():
        if not line.startswith("  frame shown "):
            continue
        frame = FRAME_LINE.match(line)
        if not frame:
            unread.append(f"line '{line.strip()}'")
            continue
        number = frame.group(1)
        for index, field in enumerate(("damaged tiles", "lost datagrams", "rolled back", "lost blocks", "latency"), 2):
            seen[f"frame {number} {field}"] = int(frame.group(index))
        last_error = None
        if frame.group(7) is not None:
            seen[f"frame {number} latency error"] = int(frame.group(6)) - int(frame.group(7))
            last_error = int(frame.group(7))
    if last_error is not None and 0x48 in seen:
        seen["latency_last error"] = seen[0x48] - last_error
    return seen, unread


def unmet_conditions(name, output):
    seen, unread = observations(output)
    unmet = [f"unreadable bench output: {what}" for what in unread] if name in CONDITIONS else []
    for what, key, least, most in CONDITIONS.get(name, []):
        label = f"0x{key:02X}" if isinstance(key, int) else key
        if key not in seen:
            unmet.append(f"{what}: {label} not seen in the bench output")
        elif seen[key] < least or (most is not None and seen[key] > most):
            bound = f"{least}" if most is None else f"{least} to {most}"
            unmet.append(f"{what}: {label} is {seen[key]}, needs {bound}{'' if most is not None else ' or more'}")
    return unmet


def read_names(path):
    """Lines are NAME [VECTOR_FOLDER [BENCH_ARGUMENTS...]]."""
    entries = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if words:
                entries[words[0]] = (words[1] if len(words) > 1 else words[0], words[2:])
    return entries


def read_misses(path):
    misses = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            parts = line.split(None, 1)
            if len(parts) != 2:
                sys.exit(f"{path}:{number}: a known miss needs a name and a reason")
            misses[parts[0]] = parts[1]
    return misses


def run_one(args, name, index, source, extra):
    folder = os.path.join(args.vectors, source)
    log = os.path.join(args.log, name + ".log")
    if not os.path.isfile(os.path.join(folder, "scenario.txt")):
        return name, False, f"FAIL {name}: no vectors in {folder}", 0.0
    command = [args.bench, "--scenario", folder, "--name", name, "--seed", str(args.seed + index),
               "--timeout", str(args.timeout)] + extra
    if args.coverage:
        command += ["--coverage", os.path.join(args.coverage, name + ".dat")]
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout + 120)
        output = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        output += f"\nFAIL {name}: killed after {args.timeout + 120} s\n"
        code = -1
    seconds = time.time() - start
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + output)
    verdicts = [line for line in output.splitlines() if line.startswith(("PASS ", "FAIL "))]
    if len(verdicts) != 1:
        return name, False, f"FAIL {name}: bench printed {len(verdicts)} verdict lines (exit {code})", seconds
    verdict = verdicts[0]
    passed = verdict == f"PASS {name}" and code == 0
    if not passed and not verdict.startswith("FAIL "):
        verdict = f"FAIL {name}: exit {code} after '{verdict}'"
    unmet = unmet_conditions(name, output)
    if unmet:
        with open(log, "a") as handle:
            handle.writelines(f"run_bench: condition not reached: {what}\n" for what in unmet)
        if passed:
            verdict = f"FAIL {name}: condition not reached: {unmet[0]}"
        else:
            verdict += f" (condition not reached: {unmet[0]})"
        passed = False
    if args.cycles:
        figures = [line for line in output.splitlines() if line.startswith(("  decoder ", "  simulated "))]
        verdict = "\n".join([verdict] + figures)
    return name, passed, verdict, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--vectors", required=True)
    parser.add_argument("--names", default=os.path.join(HERE, "scenarios.txt"))
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--accept", help="known-miss list: exit 0 only when the failures are exactly these")
    parser.add_argument("--log", required=True)
    parser.add_argument("--coverage")
    parser.add_argument("--cycles", action="store_true", help="print the decoder cycle lines under each verdict")
    args = parser.parse_args()

    if not os.access(args.bench, os.X_OK):
        sys.exit(f"run_bench: {args.bench} is not an executable")
    os.makedirs(args.log, exist_ok=True)
    if args.coverage:
        os.makedirs(args.coverage, exist_ok=True)
    entries = read_names(args.names)
    names = args.only if args.only else list(entries)
    misses = read_misses(args.accept if args.accept else os.path.join(HERE, "known_misses.txt"))
    print(f"run_bench: {len(names)} scenarios, seed {args.seed}, {args.jobs} jobs", flush=True)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, args, name, index, *entries.get(name, (name, [])))
                   for index, name in enumerate(names)]
        for future in concurrent.futures.as_completed(futures):
            name, passed, verdict, seconds = future.result()
            results[name] = passed
            verdict, _, figures = verdict.partition("\n")
            if not passed and name in misses:
                verdict += f" [known miss: {misses[name]}]"
            print(f"{verdict} ({seconds:.0f} s)", flush=True)
            if figures:
                print(figures, flush=True)

    passed = [name for name in names if results[name]]
    failed = [name for name in names if not results[name]]
    unlisted = [name for name in failed if name not in misses]
    now_passing = [name for name in passed if name in misses]
    known_names = {**read_names(os.path.join(HERE, "scenarios.txt")), **entries}
    stale = [name for name in misses if name not in known_names]
    print(f"listed misses that failed: {sum(1 for name in failed if name in misses)}, "
          f"unlisted failures: {len(unlisted)}, listed misses that now pass: {len(now_passing)}")
    for name in unlisted:
        print(f"  unlisted failure: {name}")
    for name in now_passing:
        print(f"  listed miss now passes, take it off the list: {name}")
    if args.accept:
        for name in stale:
            print(f"  listed miss is not a scenario of tb/top/scenarios.txt or {args.names}: {name}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    if args.accept:
        sys.exit(0 if not unlisted and not now_passing and not stale else 1)
    sys.exit(0 if not failed else 1)


if __name__ == "__main__":
    main()
