#!/usr/bin/env bash
set -uo pipefail

out=${1:?usage: tb/gate/line_ram.sh OUT}
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$out"

# Both branches of line_ram run the same stimulus, the SYNTHESIS one on the
# DP16KD gate model, and their read traces must be identical.
status=0
for branch in behavioural synthesis; do
  defines=""
  models=""
  if [ "$branch" = synthesis ]; then
    defines="-DSYNTHESIS"
    models="$root/tb/unit/gate/dp16kd_gate.sv"
  fi
  mkdir -p "$out/$branch"
  (cd "$out/$branch" && verilator --binary -j 1 --timing -Wno-fatal -Wno-lint -Wno-style $defines \
     --top-module line_ram_tb -Mdir obj "$root/tb/gate/line_ram_tb.sv" "$root/rtl/idwt/line_ram.sv" $models \
     > build.log 2>&1) || { tail -n 20 "$out/$branch/build.log"; echo "FAIL line_ram $branch build"; exit 1; }
  (cd "$out/$branch" && obj/Vline_ram_tb > run.log 2>&1)
  grep -q '^PASS' "$out/$branch/run.log" || status=1
  echo "$branch: $(grep -E '^(PASS|FAIL)' "$out/$branch/run.log" || echo 'FAIL no verdict')"
done

if cmp -s "$out/behavioural/line_ram_trace.txt" "$out/synthesis/line_ram_trace.txt"; then
  echo "PASS line_ram traces of both branches are identical"
else
  echo "FAIL line_ram traces differ"
  status=1
fi
exit "$status"
