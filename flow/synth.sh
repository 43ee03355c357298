#!/usr/bin/env bash
set -euo pipefail

out=${1:?usage: flow/synth.sh OUT_DIR}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
command -v yosys >/dev/null || { echo "synth: yosys not found" >&2; exit 1; }

cd "$root"
sources=$(flow/rtl_files.sh receiver_top)

# Adders and compares up to 10 bits go to plain LUTs. nextpnr adds about
# six logic cells to every carry chain, so a short chain costs more than the
# LUTs it replaces (t1_decoder alone: 3,448 cells instead of 3,770, and no
# slower). Public net names are kept after flattening, so the timing summary
# can match a clock net that nextpnr names after one of its aliases.
# The large units are synthesized as modules of their own and flattened at
# the end. That takes 15 minutes instead of 21 to 33 and costs about 4% more
# logic cells, but the flat netlist did not finish routing in the time the
# modular one took.
# -cmp2softlogic is left out because the yosys 0.69 mapping behind it turns
# a compare with the constant on the left into its non-strict form (2 < x
# becomes 2 <= x). tb/gate/compare_check.sh proves the compares of this flow.
parameters=${SYNTH_PARAMETERS:-}
yosys -q -l "$out/synth.log" -p "read_slang $parameters --best-effort-hierarchy --empty-blackboxes \
    --top receiver_top $sources; \
  hierarchy -top receiver_top; \
  setattr -mod -set keep_hierarchy 1 t1_decoder* idwt53* j2k_parser* path_merge* cb_dispatch* mem_bridge* reset_copy* reg_copy*; \
  synth_ecp5 -nowidelut -top receiver_top -run :map_gates; \
  techmap -map +/techmap.v t:\$alu r:Y_WIDTH<=10 %i; opt -fast; \
  synth_ecp5 -nowidelut -top receiver_top -run map_gates:; \
  flatten; opt_clean; \
  write_json $out/receiver_top.json; \
  tee -q -o $out/utilisation.txt stat"

grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|DP16KD|MULT18X18D|TRELLIS_DPR16X4|EHXPLLL)$' \
  "$out/utilisation.txt" | tail -n 7 || { echo "synth: no cell counts in utilisation" >&2; exit 1; }
