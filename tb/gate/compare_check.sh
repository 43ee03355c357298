#!/usr/bin/env bash
set -uo pipefail

out=${1:?usage: tb/gate/compare_check.sh OUT}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
mkdir -p "$out"

# The options are taken from flow/synth.sh, so the check follows the flow.
options=$(grep -o 'synth_ecp5 [^;]*-run :map_gates' flow/synth.sh | head -n 1 | sed 's/^synth_ecp5 //; s/-top [^ ]* //; s/-run :map_gates//')
test -n "$options" || { echo "FAIL no synth_ecp5 options found in flow/synth.sh"; exit 1; }
grep -q 'techmap -map +/techmap.v t:\\$alu r:Y_WIDTH<=10 %i' flow/synth.sh ||
  { echo "FAIL the adder mapping of flow/synth.sh has changed, update this check"; exit 1; }

# The netlist is proved against the RTL for every input value.
yosys -l "$out/compare.log" -p "read_slang --top compare_probe tb/gate/compare_probe.sv; proc; opt_clean; \
  rename compare_probe gold; design -stash gold; \
  read_slang --top compare_probe tb/gate/compare_probe.sv; \
  synth_ecp5 $options -top compare_probe -run :map_gates; \
  techmap -map +/techmap.v t:\$alu r:Y_WIDTH<=10 %i; opt -fast; \
  synth_ecp5 $options -top compare_probe -run map_gates:; \
  tee -o $out/cells.txt stat; \
  techmap -map tb/gate/lut4.v t:LUT4; opt_clean; \
  select -assert-none t:* t:\$* %d; \
  rename compare_probe gate; design -stash gate; \
  design -copy-from gold -as gold gold; design -copy-from gate -as gate gate; \
  miter -equiv -flatten -make_outputs gold gate miter; hierarchy -top miter; \
  sat -verify -prove trigger 0 -show-inputs -show-outputs miter" > /dev/null 2>&1
status=$?

if grep -q 'SAT proof finished - no model found: SUCCESS' "$out/compare.log" && [ "$status" -eq 0 ]; then
  echo "PASS compares against constants map exactly with: synth_ecp5 $options"
  exit 0
fi
if grep -q 'model found: FAIL' "$out/compare.log"; then
  echo "FAIL compares against constants differ after synthesis with: synth_ecp5 $options"
  grep -E '^ +\\(in_|gold_|gate_)' "$out/compare.log" | head -n 8 | sed 's/^/    /'
else
  echo "FAIL the check did not finish, see $out/compare.log"
  grep -m 3 ERROR "$out/compare.log" | sed 's/^/    /'
fi
exit 1
