#!/usr/bin/env python3

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# A path of the checkout, also inside "$root/..." or a quoted argument
PATH = re.compile(r"(?<![\w./-])(?:\$root/|\$\{root\}/)?((?:[\w.-]+/)+[\w.-]*\w)")
IMPORT = re.compile(r"^\s*(?:from\s+([\w.]+)\s+import|import\s+([\w.,\s]+))", re.M)


def top_folders():
    return {name for name in os.listdir(ROOT)
            if os.path.isdir(os.path.join(ROOT, name)) and not name.startswith(".") and name != "build"}


def named_files(script, folders, faults):
    """Files of the checkout that a shell script names, comments included."""
    found = []
    for path in PATH.findall(open(os.path.join(ROOT, script)).read()):
        if path.split("/", 1)[0] not in folders:
            continue
        if not os.path.isfile(os.path.join(ROOT, path)):
            faults.append(f"{script} names {path}, which is not a file of the checkout")
            continue
        found.append(path)
    return found


def local_imports(script):
    """Modules next to a Python script that it imports."""
    folder = os.path.dirname(script)
    found = []
    for from_name, names in IMPORT.findall(open(os.path.join(ROOT, script)).read()):
        for name in [from_name] if from_name else re.split(r"[,\s]+", names.strip()):
            path = os.path.join(folder, name.split(".")[0] + ".py")
            if name and os.path.isfile(os.path.join(ROOT, path)):
                found.append(path)
    return found


def inputs(script):
    folders = top_folders()
    faults = []
    seen = []
    waiting = [script]
    while waiting:
        path = waiting.pop(0)
        if path in seen:
            continue
        seen.append(path)
        if path.endswith(".sh"):
            waiting += named_files(path, folders, faults)
        elif path.endswith(".py"):
            waiting += local_imports(path)
    return seen, faults


def main():
    parser = argparse.ArgumentParser(
        description="Print the files of the checkout that a flow script runs or reads, itself first.")
    parser.add_argument("script", help="shell script, relative to the checkout, for example flow/pnr.sh")
    args = parser.parse_args()
    if not os.path.isfile(os.path.join(ROOT, args.script)):
        print(f"pnr_inputs: {args.script} not found", file=sys.stderr)
        return 1
    found, faults = inputs(args.script)
    for fault in faults:
        print(f"pnr_inputs: {fault}", file=sys.stderr)
    if faults:
        return 1
    print("\n".join(found))
    return 0


if __name__ == "__main__":
    sys.exit(main())
