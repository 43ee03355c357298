#!/usr/bin/env bash
set -uo pipefail

out=${1:?usage: tb/unit/gate/run.sh OUT VECTOR_TOOL YOSYS_SHARE}
vectors=${2:-build/model/codec_t1_vectors}
share=${3:-$(yosys-config --datdir)}
rtl="rtl/t1/t1_pkg.sv rtl/t1/t1_ram.sv rtl/t1/t1_mq.sv rtl/t1/t1_stream.sv rtl/t1/t1_fetch.sv rtl/t1/t1_decoder.sv"
mkdir -p "$out"
test -x "$vectors" || { echo "FAIL $vectors is missing"; exit 1; }
test -f "$share/ecp5/cells_sim.v" || { echo "FAIL no ECP5 cell models under $share/ecp5"; exit 1; }

# NETLIST
# Mapped with the options and the adder step of flow/synth.sh.
options=$(grep -o 'synth_ecp5 [^;]*-run :map_gates' flow/synth.sh | head -n 1 | sed 's/^synth_ecp5 //; s/-top [^ ]* //; s/-run :map_gates//')
test -n "$options" || { echo "FAIL no synth_ecp5 options found in flow/synth.sh"; exit 1; }
yosys -q -l "$out/synth.log" -p "read_slang --top t1_decoder rtl/lib/ecp5_cells.sv $rtl; \
  synth_ecp5 $options -top t1_decoder -run :map_gates; \
  techmap -map +/techmap.v t:\$alu r:Y_WIDTH<=10 %i; opt -fast; \
  synth_ecp5 $options -top t1_decoder -run map_gates:; write_verilog -noattr $out/t1_decoder_gate.v" > /dev/null 2>&1 ||
  { echo "FAIL synthesis, see $out/synth.log"; exit 1; }
grep -E '^\s+[0-9]+\s+(LUT4|TRELLIS_FF|DP16KD|CCU2C|TRELLIS_DPR16X4)$' "$out/synth.log" | tail -n 5 | tr -s ' ' |
  tr '\n' ',' | sed 's/^/netlist:/; s/,$/\n/'

# The DP16KD of the installed cells_sim.v declares only parameters and
# drives no output, so the bench's own DP16KD model is read ahead of it.
cp tb/unit/gate/dp16kd_gate.sv "$out/dp16kd_model.sv"
python3 tb/unit/gate/fit_dp16kd.py "$out/t1_decoder_gate.v" "$out/dp16kd_model.sv" "$out/t1_decoder_fit.v" || exit 1
verilator --cc --exe --build -O2 -j 3 --top-module t1_decoder -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -I"$share/ecp5" -Mdir "$out/obj" -CFLAGS "-O2 -std=c++17" -o t1_unit "$out/dp16kd_model.sv" \
  "$share/ecp5/cells_sim.v" "$out/t1_decoder_fit.v" "$PWD/tb/unit/t1/t1_unit.cpp" > "$out/verilate.log" 2>&1 ||
  { tail -20 "$out/verilate.log"; echo "FAIL gate-level build"; exit 1; }
grep -A 3 "Duplicate declaration of module: 'DP16KD'" "$out/verilate.log" |
  grep -q 'dp16kd_model.sv.*original declaration' ||
  { echo "FAIL cannot tell that the DP16KD model took the place of the library one"; exit 1; }

# RUNS
status=0
"$vectors" --out "$out/clean.txt" --count 20 --seed 71 --clean > /dev/null || exit 1
"$vectors" --out "$out/mixed.txt" --count 20 --seed 72 > /dev/null || exit 1
for name in clean mixed; do
  if "$out/obj/t1_unit" --expect 20 --exact-cycles --latency 15 "$out/$name.txt" > "$out/$name.log" 2>&1; then
    echo "PASS gate $name: $(tail -n 1 "$out/$name.log")"
  else
    echo "FAIL gate $name:"
    tail -n 8 "$out/$name.log" | sed 's/^/    /'
    status=1
  fi
done

awk '/^coefficients/ && !done {print; getline; $1 = $1 + 1; done = 1} {print}' "$out/clean.txt" > "$out/planted.txt"
if "$out/obj/t1_unit" --limit 2 "$out/planted.txt" > "$out/planted.log" 2>&1; then
  echo "FAIL planted coefficient was not caught on the netlist"
  status=1
else
  grep -q '^FAIL case' "$out/planted.log" || { echo "FAIL planted run failed without a case result"; status=1; }
  echo "CAUGHT planted coefficient: $(grep -m 1 '^FAIL' "$out/planted.log")"
fi
exit "$status"
