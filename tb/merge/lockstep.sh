#!/usr/bin/env bash
# Runs the merge unit bench cases on path_merge and a reference build of it from git, in lockstep.
set -uo pipefail

reference=${1:?usage: tb/merge/lockstep.sh COMMIT OUT [CASE...]}
out=${2:?usage: tb/merge/lockstep.sh COMMIT OUT [CASE...]}
shift 2
mkdir -p "$out"

cases=${*:-"clean_skew duplicates duplicates_held late_copies stall_unreleased loss_after_later frame_end_from_eofm
  stream_switch switch_before_frame restart_backlog switch_timer two_newer_streams lower_stream sequence_wrap
  c1_old_stream_after_sync c2_stalled_head c3_second_link c4_both_ports_reset c4_draining_fifo c5_tag_forwarding
  port_reset_mid_stream"}

# REFERENCE SOURCE
git show "$reference:rtl/merge/path_merge.sv" | sed 's/^module path_merge #/module path_merge_reference #/' \
  > "$out/path_merge_reference.sv" || { echo "FAIL lockstep: no path_merge.sv at $reference"; exit 1; }
grep -q '^module path_merge_reference' "$out/path_merge_reference.sv" || { echo "FAIL lockstep: rename"; exit 1; }

# BUILD
rtl="rtl/lib/block_ram.sv tb/models/ecp5_models.sv rtl/merge/merge_port_reader.sv rtl/merge/merge_ring_writer.sv
     rtl/merge/merge_tables.sv rtl/merge/path_merge.sv $out/path_merge_reference.sv tb/merge/merge_window_check.sv
     tb/merge/merge_lockstep.sv"
mkdir -p "$out/obj"
verilator --cc --exe --build -O2 -j 2 --no-timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module path_merge_lockstep --prefix Vpath_merge -Mdir "$out/obj" -CFLAGS "-O2 -std=c++17" -o merge_unit \
  $rtl "$PWD/tb/unit/merge/merge_unit.cpp" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "FAIL lockstep build"; exit 1; }

# CASES
status=0
run() {
  local log=$1
  shift
  "$out/obj/merge_unit" "$@" > "$out/$log.log" 2>&1 || status=1
  grep -E "^(PASS|FAIL)|^lockstep" "$out/$log.log" | sed 's/^/  /' | head -4
  grep -q "^FAIL" "$out/$log.log" && status=1
  grep -q "edges compared" "$out/$log.log" || { echo "  FAIL $log: no lockstep summary"; status=1; }
}
for name in $cases; do run "$name" "$name"; done
for seed in 1 2 3 4 5 6; do run "random_$seed" random_links --seed "$seed"; done

[ "$status" -eq 0 ] && echo "lockstep: every case matched the reference on every edge" || echo "FAIL lockstep"
exit "$status"
