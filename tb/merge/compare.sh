#!/usr/bin/env bash
# Runs the merge unit bench cases on path_merge and on the merge RTL of a given commit, and compares
# the counters and the order and content of every token, ring write, event and frame time.
set -uo pipefail

reference=${1:?usage: tb/merge/compare.sh COMMIT OUT [CASE...]}
out=${2:?usage: tb/merge/compare.sh COMMIT OUT [CASE...]}
shift 2
mkdir -p "$out/reference"

cases=${*:-"clean_skew duplicates duplicates_held late_copies stall_unreleased loss_after_later frame_end_from_eofm
  stream_switch switch_before_frame restart_backlog switch_timer two_newer_streams lower_stream sequence_wrap
  c1_old_stream_after_sync c2_stalled_head c3_second_link c4_both_ports_reset c4_draining_fifo c5_tag_forwarding
  port_reset_mid_stream"}

rtl="rtl/lib/block_ram.sv rtl/merge/merge_port_reader.sv rtl/merge/merge_ring_writer.sv rtl/merge/merge_tables.sv
     rtl/merge/path_merge.sv"
for file in $rtl; do
  git show "$reference:$file" > "$out/reference/$(basename "$file")" ||
    { echo "FAIL compare: no $file at $reference"; exit 1; }
done

# BUILDS
build() {
  local dir=$1
  shift
  mkdir -p "$dir"
  verilator --cc --exe --build -O2 -j 2 --no-timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module path_merge -Mdir "$dir" -CFLAGS "-O2 -std=c++17" -o merge_unit tb/models/ecp5_models.sv \
    tb/merge/merge_monitor.sv "$@" "$PWD/tb/unit/merge/merge_unit.cpp" > "$dir.log" 2>&1 || { tail -20 "$dir.log"; return 1; }
}
build "$out/obj" $rtl tb/merge/merge_window_check.sv || { echo "FAIL compare: build"; exit 1; }
build "$out/reference/obj" $(for file in $rtl; do echo "$out/reference/$(basename "$file")"; done) ||
  { echo "FAIL compare: reference build"; exit 1; }

# CASES
status=0
run() {
  local log=$1
  shift
  "$out/obj/merge_unit" "$@" > "$out/$log.log" 2>&1
  "$out/reference/obj/merge_unit" "$@" > "$out/reference/$log.log" 2>&1
  local mine theirs
  mine=$(grep "^monitor:" "$out/$log.log")
  theirs=$(grep "^monitor:" "$out/reference/$log.log")
  if [ -z "$mine" ] || ! grep -q "^PASS" "$out/$log.log"; then
    echo "FAIL $log: $(grep -m 1 '^FAIL' "$out/$log.log")"
    status=1
  elif [ "$mine" != "$theirs" ]; then
    echo "DIFFERS $log"
    diff <(echo "$theirs") <(echo "$mine") | sed 's/^/    /'
    status=1
  else
    echo "SAME $log: $(echo "$mine" | tr '\n' ' ' | sed 's/monitor: //g')"
  fi
}
for name in $cases; do run "$name" "$name"; done
for seed in 1 2 3 4 5 6; do run "random_$seed" random_links --seed "$seed"; done

[ "$status" -eq 0 ] && echo "compare: every case gave the reference's transfers and counters" || echo "FAIL compare"
exit "$status"
