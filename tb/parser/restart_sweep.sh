#!/bin/bash
# usage: tb/parser/restart_sweep.sh [JOBS]
set -uo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
out=$repo/build/parser
jobs=${1:-3}
mkdir -p "$out"

# Build once, so the parallel runs below only simulate.
NOCHECK=1 NOMODEL=1 "$repo/tb/parser/run.sh" sweep_build --seed 601 --frames 1 > /dev/null \
  || { echo "FAIL sweep build"; exit 1; }

points=()
for seed in 601 602 603 604 605 606; do
  for length in 80 300; do
    for at in $(seq 2 5 137); do
      points+=("$seed $length $at")
    done
  done
done

sweep_point() {
  local seed=$1 length=$2 at=$3
  local name=sweep_${seed}_${length}_${at}
  if SEED=$seed NOCHECK=1 NOMODEL=1 "$repo/tb/parser/run.sh" "$name" --seed "$seed" --frames 3 \
       --frame-end --max-length "$length" --restart-at "$at" > "$out/$name.run" 2>&1; then
    echo "PASS $name"
  else
    echo "FAIL $name: $(grep -m 1 ERROR "$out/$name.sim" 2>/dev/null || tail -n 1 "$out/$name.run")"
  fi
}
export -f sweep_point
export repo out

printf '%s\n' "${points[@]}" | xargs -P "$jobs" -L 1 bash -c 'sweep_point $0 $1 $2' > "$out/sweep.log"
passed=$(grep -c '^PASS' "$out/sweep.log")
failed=$(grep -c '^FAIL' "$out/sweep.log")
grep '^FAIL' "$out/sweep.log"
echo "restart sweep: $passed passed, $failed failed of ${#points[@]}"
[ "$failed" -eq 0 ] && [ "$passed" -eq "${#points[@]}" ]
