#!/bin/bash
set -uo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
run=$repo/tb/parser/run.sh
out=$repo/build/parser
mkdir -p "$out"
passed=0
failed=0
misses=()

case_run() {
  local name=$1
  shift
  if env "$@" > "$out/$name.run" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    misses+=("$name")
    echo "FAIL $name"
    grep -E "MISMATCH|ERROR" "$out/$name.run" | head -3
  fi
}

# random streams, checked against the generator and the model
case_run clean "$run" clean --seed 3
case_run fake_markers "$run" fake_markers --seed 4 --fake-markers
case_run three_frames "$run" three_frames --seed 5 --frames 3 --frame-end
case_run loss_body "$run" loss_body --seed 15 --lose 30,31 --frame-end
case_run loss_mixed "$run" loss_mixed --seed 38 --lose 30,35,141 --parity 105:1047
case_run parity "$run" parity --seed 7 --parity 5:100,20:7,33:1447
case_run first_slot_lost "$run" first_slot_lost --seed 35 --lose 5,56,80,98 --parity 58:1226
case_run before_tile "$run" before_tile --seed 301 --lose-before-tile 0:1
case_run before_tile_frame1 "$run" before_tile_frame1 --seed 302 --lose-before-tile 1:1 --frame-end
case_run before_eoc "$run" before_eoc --seed 303 --lose-before-eoc 0
case_run before_eoc_frame_end "$run" before_eoc_frame_end --seed 304 --lose-before-eoc 0 --frame-end
case_run four_tiles "$run" four_tiles --seed 305 --width 512 --height 512 --lose-before-tile 0:1,0:2,0:3
case_run short_passes "$run" short_passes --seed 307 --max-length 60 --lose-before-tile 0:1 --lose-before-eoc 1

# a frame known only from its frame end, head restarts, rolled-back blocks
case_run whole_frame_lost NOCHECK=1 "$run" whole_frame_lost --seed 501 --frames 3 --frame-end \
  --max-length 60 --lose "$(seq -s, 43 82)"
for at in 20 60 100; do
  case_run restart$at NOCHECK=1 "$run" restart$at --seed 601 --frames 3 --frame-end --max-length 80 \
    --restart-at $at
done
# a restart before the first slot, and restart points with an SOP segment
# (seed 604, slot 27) or a partial marker (seed 604, slot 107) open at the stream end
case_run restart0 NOCHECK=1 "$run" restart0 --seed 601 --frames 3 --frame-end --max-length 80 --restart-at 0
case_run restart_segment NOCHECK=1 SEED=604 "$run" restart_segment --seed 604 --frames 3 --frame-end \
  --max-length 80 --restart-at 27
case_run restart_match NOCHECK=1 SEED=604 "$run" restart_match --seed 604 --frames 3 --frame-end \
  --max-length 300 --restart-at 107
case_run rollback NOCHECK=1 PLUSARGS=+rollback "$run" rollback --seed 3 --frames 3 \
  --lose-before-tile 1:1

# reset in mid-traffic, with a token held valid across it (at 15000 the last
# block of a packet then waits for a free tile buffer)
for at in 3000 15000 30000; do
  case_run reset$at NOCHECK=1 NOMODEL=1 PLUSARGS="+reset_at=$at +limit=3000000" "$run" reset$at \
    --seed 701 --frames 3 --frame-end
done

# four-state check of every control output after reset (Icarus)
case_run xcheck "$repo/tb/parser/xcheck.sh"

# buffer reclaim after a wavelet reset
case_run reclaim PLUSARGS="+reclaim_at=5000 +reclaim_every=2000 +limit=2000000" \
  "$run" reclaim --seed 3 --frames 8 --max-length 80

# corrupted headers, checked against the model only
for seed in 1 2 3 4 5 6 7 8; do
  case_run corrupt$seed NOCHECK=1 SEED=$seed "$run" corrupt$seed --seed $((seed + 200)) \
    --corrupt $((seed % 5 + 1))
done
# a length that ends the last body just before EOC, and an EPH failure that seeks into the
# previous slot while the release must hold it
case_run corrupt23 NOCHECK=1 SEED=23 "$run" corrupt23 --seed 223 --corrupt 4
case_run corrupt58 NOCHECK=1 SEED=58 "$run" corrupt58 --seed 258 --corrupt 5 --frame-end

# erased main header bytes, in the first frame (default grid) and a later one
case_run main_erased0 NOCHECK=1 "$run" main_erased0 --seed 501 --frames 3 --max-length 60 \
  --parity 0:30
case_run main_erased1 NOCHECK=1 "$run" main_erased1 --seed 501 --frames 3 --frame-end \
  --max-length 60 --parity 43:20

# guard bits: a main header with one guard bit is not the profile, and an HH
# block that codes all 15 planes is a header error
guard_case() {
  local name=$1 least=$2
  shift 2
  NOCHECK=1 "$run" "$name" "$@" &&
  awk -v least="$least" '$1 == "counters" { found = 1; if ($3 < least) bad = 1 }
    END { if (!found || bad) { print "ERROR header errors below " least; exit 1 } }' "$out/$name.log"
}
export -f guard_case
export run out
case_run old_qcd bash -c 'guard_case old_qcd 2 --seed 3 --guard-bits 1 --frame-end'
case_run full_hh bash -c 'guard_case full_hh 1 --seed 9 --full-hh --frames 3 --frame-end'

# model-encoded codestreams, encoded afresh so that a profile change reaches them
codestream=$out/nominal768.j2k
"$repo/build/model/codec_encode" "$repo/tests/cases/nominal_768x512_s4_0000.pgm" "$codestream" \
  > /dev/null || { echo "FAIL codec_encode"; failed=$((failed + 1)); }
case_run real_clean NOCHECK=1 "$run" real_clean --codestream "$codestream" --width 768 --height 512 \
  --frames 2 --frame-end
case_run real_loss NOCHECK=1 "$run" real_loss --codestream "$codestream" --width 768 --height 512 \
  --frames 2 --lose 30,55,140 --parity 10:5,70:900
case_run real_corrupt NOCHECK=1 SEED=1 "$run" real_corrupt --codestream "$codestream" --width 768 \
  --height 512 --frames 2 --seed 401 --corrupt 2

# record contents against the model's codec_records
records_case() {
  local name=$1 lose=$2 parity=$3 flips=$4
  NOCHECK=1 "$run" "$name" --codestream "$codestream" --width 768 --height 512 --frames 1 \
    --lose "$lose" --parity "$parity" --flip "$flips" &&
  python3 "$repo/tb/parser/compare_records.py" "$out/$name" "$repo/build/model/codec_records" \
    "$codestream" "$lose" "$parity" "$flips"
}
export -f records_case
export repo codestream
case_run records_loss bash -c 'records_case records_loss 30,101 1:2,77:5 ""'
case_run records_flip bash -c 'records_case records_flip "" "" 69700,124300'

if [ ${#misses[@]} -ne 0 ]; then
  echo "failing: ${misses[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
