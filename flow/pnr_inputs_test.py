#!/usr/bin/env python3

import os
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

# TOOL STUBS
# Each stub logs its arguments and writes the outputs pnr.sh checks for. The
# python3 stub runs the input list helper for real, because make calls it
# through the same PATH.
NEXTPNR = """#!/usr/bin/env bash
[ "$1" = -V ] && { echo "nextpnr-ecp5 stub"; exit 0; }
echo "nextpnr-ecp5 $*" >> "$TRACE"
while [ $# -gt 1 ]; do
  case "$1" in --report|--write|--textcfg|-l) echo '{}' > "$2" ;; esac
  shift
done
"""
ECPPACK = """#!/usr/bin/env bash
echo "ecppack $*" >> "$TRACE"
echo bitstream > "${@: -1}"
"""
PYTHON = """#!/usr/bin/env bash
[ "$1" = flow/pnr_inputs.py ] && exec "%s" "$@"
echo "python3 $*" >> "$TRACE"
"""


def copy_checkout(tree):
    def skip(folder, names):
        return {".git", "build", "__pycache__"} & set(names) if folder == ROOT else {"__pycache__"} & set(names)
    shutil.copytree(ROOT, tree, ignore=skip, symlinks=True)
    os.makedirs(os.path.join(tree, "build/platform/synth"))
    open(os.path.join(tree, "build/platform/synth/receiver_top.json"), "w").write("{}\n")


def make_stubs(folder):
    stubs = os.path.join(folder, "bin")
    os.makedirs(stubs)
    for name, text in (("nextpnr-ecp5", NEXTPNR), ("ecppack", ECPPACK), ("python3", PYTHON % sys.executable)):
        path = os.path.join(stubs, name)
        open(path, "w").write(text)
        os.chmod(path, 0o755)
    return stubs


class Stage:
    def __init__(self, tree, stubs, trace):
        self.tree = tree
        self.trace = trace
        self.output = ""
        self.env = dict(os.environ, PATH=stubs + os.pathsep + os.environ["PATH"], TRACE=trace,
                        FLOORPLAN="constraints/floorplan.py")

    def lines(self):
        return open(self.trace).read().splitlines() if os.path.exists(self.trace) else []

    def run(self):
        """Run make pnr and return the tool calls it made, or None when make failed."""
        before = len(self.lines())
        result = subprocess.run(["make", "--no-print-directory", "-o", "synth", "pnr", "SEED=1"],
                                cwd=self.tree, env=self.env, capture_output=True, text=True)
        self.output = result.stdout + result.stderr
        if result.returncode != 0:
            return None
        return self.lines()[before:]

    def files_run(self, calls):
        """Files of the checkout handed to a tool, and pnr.sh itself."""
        found = {"flow/pnr.sh"}
        for call in calls:
            for word in call.split()[1:]:
                word = word.strip("'\"")
                if not word.startswith(("/", "build/")) and os.path.isfile(os.path.join(self.tree, word)):
                    found.add(word)
        return found

    def listed(self):
        result = subprocess.run([sys.executable, "flow/pnr_inputs.py", "flow/pnr.sh"], cwd=self.tree,
                                capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stderr)
            return set()
        return set(result.stdout.split())


def main():
    faults = []
    with tempfile.TemporaryDirectory() as folder:
        tree = os.path.join(folder, "tree")
        copy_checkout(tree)
        stage = Stage(tree, make_stubs(folder), os.path.join(folder, "trace"))

        # FIRST RUN AND THE FILES IT RAN
        calls = stage.run()
        if not calls:
            print(stage.output)
            print("pnr_inputs_test: the first make pnr did not run flow/pnr.sh")
            return 1
        files = stage.files_run(calls)
        listed = stage.listed()
        for path in sorted(files - listed):
            faults.append(f"flow/pnr.sh runs {path}, which flow/pnr_inputs.py does not list")
        print(f"pnr_inputs_test: pnr.sh ran {len(files)} files of the checkout, {len(files & listed)} listed")

        # UNCHANGED INPUTS
        if stage.run() != []:
            faults.append("a second make pnr with unchanged inputs ran the stage again")

        # EVERY FILE RUN, CHANGED IN TURN
        for path in sorted(files):
            with open(os.path.join(tree, path), "a") as handle:
                handle.write("\n")
            if not stage.run():
                faults.append(f"a change to {path} left make pnr unchanged")

        # A SCRIPT ADDED TO pnr.sh
        script = os.path.join(tree, "flow/pnr.sh")
        text = open(script).read()
        text = text.replace("\necppack ", '\npython3 flow/added_check.py "$out"\necppack ', 1)
        open(script, "w").write(text)
        open(os.path.join(tree, "flow/added_check.py"), "w").write("print('added')\n")
        calls = stage.run()
        if not calls or "flow/added_check.py" not in stage.files_run(calls):
            faults.append("the script added to flow/pnr.sh was not run")
        with open(os.path.join(tree, "flow/added_check.py"), "a") as handle:
            handle.write("print('changed')\n")
        if not stage.run():
            faults.append("a change to a script added to flow/pnr.sh left make pnr unchanged")

        # A SCRIPT THAT IS NOT THERE
        with open(script, "a") as handle:
            handle.write("python3 flow/missing_check.py\n")
        if stage.run() is not None:
            faults.append("make pnr passed with flow/pnr.sh naming a script that does not exist")

    for fault in faults:
        print(f"pnr_inputs_test: {fault}")
    print(f"pnr_inputs_test: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
