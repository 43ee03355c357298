#!/usr/bin/env python3

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))

STAND_IN = """#!/usr/bin/env python3
import sys
name = sys.argv[sys.argv.index("--name") + 1]
mode = {modes!r}.get(name, "reached")
if mode == "reached":
    print("PASS " + name)
    print("  frames out 14 of 13 expected, pixel mismatches 0")
    print("  SOFT_RESET writes 0, reset ends with an access 1, DR-12 reads judged 0, ring flips 0, "
          "decoder hold changes 0")
    print("  registers at the end: 0x25=733 0x42=13")
elif mode == "unreached":
    print("PASS " + name)
    print("  frames out 14 of 13 expected, pixel mismatches 0")
    print("  SOFT_RESET writes 0, reset ends with an access 1, DR-12 reads judged 0, ring flips 0, "
          "decoder hold changes 0")
    print("  registers at the end: 0x25=733 0x42=0")
elif mode == "fail":
    print("FAIL " + name + ": planted failure")
    sys.exit(1)
elif mode == "silent":
    sys.exit(0)
elif mode == "twice":
    print("PASS " + name)
    print("PASS " + name)
elif mode == "crash":
    print("PASS " + name)
    sys.exit(3)
elif mode == "unseen":
    print("PASS " + name)
elif mode.startswith("latency"):
    print("PASS " + name)
    print("  frames out 2 of 2 expected, pixel mismatches 0")
    print("  frame shown 0: line 0 at 8000.000 us, damaged tiles 0, lost datagrams 0, rolled back 0, lost blocks 0, "
          "latency 561, last datagram to line 0 560")
    if mode == "latency_garbled":
        print("  frame shown 1: line 0 at 3068.000 us, damaged tiles 0, latency 233")
    else:
        shown = "134" if mode == "latency_late" else "233"
        print("  frame shown 1: line 0 at 3068.000 us, damaged tiles 0, lost datagrams 0, rolled back 0, "
              "lost blocks 0, latency " + shown + ", last datagram to line 0 232")
    print("  registers at the end: 0x15=0 0x25=0 0x33=0 0x48=" + ("134" if mode == "latency_late" else "233"))
"""


def run(folder, modes, misses, names):
    bench = os.path.join(folder, "bench")
    with open(bench, "w") as handle:
        handle.write(STAND_IN.format(modes={"restart_one_link_latency": "latency", **modes}))
    os.chmod(bench, 0o755)
    vectors = os.path.join(folder, "vectors")
    for name in names:
        os.makedirs(os.path.join(vectors, name), exist_ok=True)
        open(os.path.join(vectors, name, "scenario.txt"), "w").close()
    list_path = os.path.join(folder, "names.txt")
    with open(list_path, "w") as handle:
        handle.write("\n".join(names) + "\n")
    miss_path = os.path.join(folder, "misses.txt")
    with open(miss_path, "w") as handle:
        handle.writelines(f"{name} planted reason\n" for name in misses)
    result = subprocess.run([sys.executable, os.path.join(HERE, "run_bench.py"), "--bench", bench,
                             "--vectors", vectors, "--names", list_path, "--accept", miss_path,
                             "--log", os.path.join(folder, "logs"), "--jobs", "2"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout.strip().splitlines()[-1]


def main():
    names = ["clean_paced", "dr08_gaps_and_bursts", "reset_mem", "dr01_drop_fifo_busy", "restart_one_link_latency"]
    cases = [
        ("failures equal the listed misses", {"reset_mem": "fail"}, ["reset_mem"], 0),
        ("an unlisted failure", {"reset_mem": "fail", "clean_paced": "fail"}, ["reset_mem"], 1),
        ("a listed miss that now passes", {}, ["reset_mem"], 1),
        ("a listed name that is no scenario", {}, ["no_such_scenario"], 1),
        ("a bench without a verdict line", {"clean_paced": "silent"}, [], 1),
        ("a bench with two verdict lines", {"clean_paced": "twice"}, [], 1),
        ("a PASS line with a failing exit code", {"clean_paced": "crash"}, [], 1),
        ("a timed scenario that reached its condition", {"dr01_drop_fifo_busy": "reached"}, [], 0),
        ("a timed scenario that passed without a skip", {"dr01_drop_fifo_busy": "unreached"}, [], 1),
        ("a timed scenario without its figures", {"dr01_drop_fifo_busy": "unseen"}, [], 1),
        ("latency counted from the datagram", {"restart_one_link_latency": "latency"}, [], 0),
        ("latency counted from the merge", {"restart_one_link_latency": "latency_late"}, [], 1),
        ("a frame line that cannot be read", {"restart_one_link_latency": "latency_garbled"}, [], 1),
        ("an expectation without its frame line", {"restart_one_link_latency": "unseen"}, [], 1),
    ]
    failures = 0
    for title, modes, misses, want in cases:
        with tempfile.TemporaryDirectory() as folder:
            code, last = run(folder, modes, misses, names)
        good = (code == 0) == (want == 0)
        failures += not good
        print(f"{'ok  ' if good else 'FAIL'} runner: {title}: exit {code}, '{last}'")
    print(f"runner_selftest: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
