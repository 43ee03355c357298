#!/usr/bin/env bash
set -uo pipefail

out=${1:?usage: tb/unit/t1/run.sh OUT ci|full VECTOR_TOOL}
mode=${2:-ci}
vectors=${3:-build/model/codec_t1_vectors}
bench=$out/obj/t1_unit
rtl="rtl/t1/t1_pkg.sv rtl/t1/t1_ram.sv rtl/t1/t1_mq.sv rtl/t1/t1_stream.sv rtl/t1/t1_fetch.sv rtl/t1/t1_decoder.sv"
mkdir -p "$out"
status=0

verilate() {
  local dir=$1
  shift
  verilator --cc --exe --build -O2 -j 3 --top-module t1_decoder -Mdir "$dir" -CFLAGS "-O2 -std=c++17" \
    -o t1_unit "$@" "$PWD/tb/unit/t1/t1_unit.cpp" > "$dir.log" 2>&1 || { tail -20 "$dir.log"; return 1; }
}

# BUILD AND VECTORS
test -x "$vectors" || { echo "FAIL $vectors is missing"; exit 1; }
verilate "$out/obj" $rtl || { echo "FAIL bench build"; exit 1; }

if [ "$mode" = full ]; then
  count=4000
  seeds="61 62 63 64"
else
  count=600
  seeds="41 42 43 44"
fi
set -- $seeds
"$vectors" --out "$out/clean.txt" --count "$count" --seed "$1" --clean || exit 1
"$vectors" --out "$out/mixed_a.txt" --count "$count" --seed "$2" || exit 1
"$vectors" --out "$out/mixed_b.txt" --count "$count" --seed "$3" || exit 1
# bead and worst-case tiles, every block of all 18 once
"$vectors" --out "$out/extreme.txt" --count 342 --seed "$4" --extreme || exit 1

# RUNS
# Exact cycles need every request taken at once and answers within 15
# cycles, so the stalled run checks done_cycles against a range.
run() {
  local name=$1
  shift
  "$bench" "$@" > "$out/$name.log" 2>&1
}
run clean --expect "$count" --exact-cycles --min-latency 1 --latency 15 --seed 1 "$out/clean.txt" &
clean=$!
run mixed_exact --expect "$count" --exact-cycles --min-latency 1 --latency 15 --done-stall 30 --reset 5 --seed 2 "$out/mixed_a.txt" &
mixed_exact=$!
run mixed_stall --expect "$count" --ready 70 --min-latency 1 --latency 16 --done-stall 50 --reset 5 --seed 3 \
  "$out/mixed_b.txt" &
mixed_stall=$!

for name in clean mixed_exact mixed_stall; do
  if wait "${!name}"; then
    echo "PASS $name: $(tail -n 1 "$out/$name.log")"
  else
    echo "FAIL $name:"
    tail -n 12 "$out/$name.log" | sed 's/^/    /'
    status=1
  fi
done

# Records without a pass come from the cycle rules, not from the model.
python3 tb/unit/t1/zero_pass.py "$out/zero_pass.txt" || exit 1
if run zero_pass --expect 4 --exact-cycles --latency 15 "$out/zero_pass.txt"; then
  echo "PASS zero_pass: $(tail -n 1 "$out/zero_pass.log")"
else
  echo "FAIL zero_pass:"
  tail -n 6 "$out/zero_pass.log" | sed 's/^/    /'
  status=1
fi

# Top bit-planes: LL from plane 12, HL, LH and HH from plane 13
if run extreme --expect 342 --exact-cycles --min-latency 1 --latency 15 --seed 5 "$out/extreme.txt"; then
  echo "PASS extreme: $(tail -n 1 "$out/extreme.log")"
else
  echo "FAIL extreme:"
  tail -n 6 "$out/extreme.log" | sed 's/^/    /'
  status=1
fi

# LATENCY 16
# Every answer 16 cycles late. The bench adds the wait of the coefficient
# writes that the registered outstanding count gives, one cycle per group of
# 16 writes after the first.
if run latency16 --expect "$count" --exact-cycles --min-latency 16 --latency 16 --seed 4 "$out/mixed_a.txt"; then
  echo "PASS latency16: $(tail -n 1 "$out/latency16.log")"
else
  echo "FAIL latency16:"
  tail -n 6 "$out/latency16.log" | sed 's/^/    /'
  status=1
fi

# PLANTED FAULTS
# Each must make the bench fail, or the bench is not checking.
awk '/^coefficients/ && !done {print; getline; $1 = $1 + 1; done = 1} {print}' "$out/clean.txt" > "$out/planted.txt"
cmp -s "$out/clean.txt" "$out/planted.txt" && { echo "FAIL planted coefficient not applied"; status=1; }
awk '/^result/ && !done {$4 = $4 + 1; done = 1} {print}' "$out/clean.txt" > "$out/planted_cycles.txt"
cmp -s "$out/clean.txt" "$out/planted_cycles.txt" && { echo "FAIL planted cycle count not applied"; status=1; }
awk '/^result/ && !done {$4 = $4 + 100000; done = 1} {print}' "$out/clean.txt" > "$out/planted_range.txt"
cmp -s "$out/clean.txt" "$out/planted_range.txt" && { echo "FAIL planted cycle range not applied"; status=1; }

mutant() {
  local name=$1 file=$2 from=$3 to=$4
  mkdir -p "$out/$name"
  local sources=""
  for source in $rtl; do
    if [ "$source" = "$file" ]; then
      python3 -c 'import sys; text = open(sys.argv[1]).read(); assert text.count(sys.argv[2]) == 1, "line not found once"
open(sys.argv[4], "w").write(text.replace(sys.argv[2], sys.argv[3]))' \
        "$source" "$from" "$to" "$out/$name/$(basename "$source")" || { echo "FAIL $name: not applied"; return 1; }
      cmp -s "$source" "$out/$name/$(basename "$source")" && { echo "FAIL $name: no change"; return 1; }
      sources="$sources $out/$name/$(basename "$source")"
    else
      sources="$sources $source"
    fi
  done
  verilate "$out/$name/obj" $sources || { echo "FAIL $name: build"; return 1; }
  [ -x "$out/$name/obj/t1_unit" ]
}

planted() {
  local name=$1
  shift
  if run "$name" "$@"; then
    echo "FAIL planted $name was not caught"
    status=1
  else
    echo "CAUGHT $name: $(grep -m 1 '^FAIL' "$out/$name.log")"
  fi
}

planted coefficient --limit 3 "$out/planted.txt"
planted cycle_count --limit 3 --exact-cycles --latency 15 "$out/planted_cycles.txt"
planted cycle_count_latency16 --limit 3 --exact-cycles --min-latency 16 --latency 16 "$out/planted_cycles.txt"
planted cycle_range --limit 3 --ready 70 --latency 16 "$out/planted_range.txt"

if mutant mutant_sign rtl/t1/t1_decoder.sv \
     'dup_wdata = {retire_col.sig[0], retire_col.neg[0]};' 'dup_wdata = {retire_col.sig[0], 1'"'"'b0};'; then
  bench_saved=$bench
  bench=$out/mutant_sign/obj/t1_unit
  planted mutant_sign --limit 10 "$out/mixed_a.txt"
  bench=$bench_saved
else
  status=1
fi

if mutant mutant_wrap rtl/t1/t1_fetch.sv "word_q == 9'd361" "word_q == 9'd362"; then
  bench_saved=$bench
  bench=$out/mutant_wrap/obj/t1_unit
  planted mutant_wrap --limit 10 "$out/mixed_a.txt"
  bench=$bench_saved
else
  status=1
fi

if mutant mutant_top_plane rtl/t1/t1_decoder.sv \
     'plane_bit_q[13:0] : '"'"'0);' '{1'"'"'b0, plane_bit_q[12:0]} : '"'"'0);'; then
  bench_saved=$bench
  bench=$out/mutant_top_plane/obj/t1_unit
  planted mutant_top_plane --limit 180 "$out/extreme.txt"
  bench=$bench_saved
else
  status=1
fi

[ "$status" -eq 0 ] && echo "t1 unit bench: all runs passed, every planted fault caught"
exit "$status"
