#!/usr/bin/env bash
set -euo pipefail

unit=${1:?usage: flow/ooc.sh UNIT FREQ_MHZ [OUT_DIR [SEED]]}
freq=${2:?usage: flow/ooc.sh UNIT FREQ_MHZ [OUT_DIR [SEED]]}
root=$(cd "$(dirname "$0")/.." && pwd)
out=${3:-$root/build/ooc/$unit-$freq}
seed=${4:-}
mkdir -p "$out"

for tool in yosys nextpnr-ecp5 python3; do
  command -v "$tool" >/dev/null || { echo "ooc: $tool not found" >&2; exit 1; }
done

cd "$root"
sources=$(flow/rtl_files.sh "$unit")

# OOC_PARAMETERS overrides top parameters, for example "CLIENTS=17 ADDR_BITS=21".
parameters=""
for setting in ${OOC_PARAMETERS:-}; do parameters="$parameters -G $setting"; done

# Without pins there are no I/O cells, so I/O register requests are dropped.
# Synthesis maps short adders as flow/synth.sh does.
yosys -q -l "$out/synth.log" -p "read_slang --empty-blackboxes --top $unit$parameters $sources; \
  attrmap -remove syn_useioff; synth_ecp5 -nowidelut -top $unit -run :map_gates; \
  techmap -map +/techmap.v t:\$alu r:Y_WIDTH<=10 %i; opt -fast; \
  synth_ecp5 -nowidelut -top $unit -run map_gates: -json $out/$unit.json; \
  tee -q -o $out/utilisation.txt stat"

# The miss is judged by timing_report.py, so nextpnr may finish on a failing
# design and still write its report. Without a SEED nextpnr keeps its own.
seeding=${seed:+--seed $seed}
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq "$freq" $seeding \
  --placer static --json "$out/$unit.json" --report "$out/report.json" \
  --detailed-timing-report --timing-allow-fail -l "$out/pnr.log" >/dev/null 2>&1 \
  || { echo "ooc: nextpnr failed, see $out/pnr.log" >&2; tail -5 "$out/pnr.log" >&2; exit 1; }

# OOC_TARGETS judges the clock against another frequency than the one
# nextpnr aims at, for example "clk=176.1" for a floor below FREQ_MHZ.
python3 flow/timing_report.py "$out/report.json" ${OOC_TARGETS:+--targets "$OOC_TARGETS"} | tee "$out/summary.txt"
