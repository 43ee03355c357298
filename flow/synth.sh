#!/usr/bin/env bash
set -euo pipefail

out=${1:?usage: flow/synth.sh OUT_DIR}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
command -v yosys >/dev/null || { echo "synth: yosys not found" >&2; exit 1; }

cd "$root"
sources=$(flow/rtl_files.sh receiver_top)

yosys -q -l "$out/synth.log" -p "read_slang --empty-blackboxes --top receiver_top $sources; \
  synth_ecp5 -nowidelut -top receiver_top -json $out/receiver_top.json; \
  tee -q -o $out/utilisation.txt stat"

grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|DP16KD|MULT18X18D|TRELLIS_DPR16X4|EHXPLLL)$' \
  "$out/utilisation.txt" | tail -n 7 || { echo "synth: no cell counts in utilisation" >&2; exit 1; }
