#!/usr/bin/env bash
set -uo pipefail

out=${1:?usage: tb/unit/merge/run.sh OUT}
mkdir -p "$out"
rtl="rtl/lib/block_ram.sv tb/models/ecp5_models.sv rtl/merge/merge_port_reader.sv rtl/merge/merge_ring_writer.sv
     rtl/merge/merge_tables.sv rtl/merge/path_merge.sv tb/merge/merge_window_check.sv"
cases="clean_skew duplicates duplicates_held late_copies stall_unreleased loss_after_later frame_end_from_eofm stream_switch
       switch_before_frame restart_backlog switch_timer frame_time_after_switch frame_time_earlier_copy two_newer_streams lower_stream sequence_wrap c1_old_stream_after_sync c2_stalled_head c3_second_link c4_both_ports_reset c4_draining_fifo
       c5_tag_forwarding restart_lower_copy port_reset_mid_stream"
status=0

verilate() {
  local dir=$1
  shift
  mkdir -p "$dir"
  verilator --cc --exe --build -O2 -j 2 --no-timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module path_merge -Mdir "$dir" -CFLAGS "-O2 -std=c++17" -o merge_unit "$@" \
    "$PWD/tb/unit/merge/merge_unit.cpp" > "$dir.log" 2>&1 || { tail -20 "$dir.log"; return 1; }
}

# BUILD AND CASES
verilate "$out/obj" $rtl || { echo "FAIL merge bench build"; exit 1; }
"$out/obj/merge_unit" $cases > "$out/cases.log" 2>&1 || status=1
cat "$out/cases.log"
[ "$(grep -c '^PASS' "$out/cases.log")" -eq "$(echo $cases | wc -w)" ] || status=1
for seed in 1 2 3 4 5 6; do
  "$out/obj/merge_unit" random_links --seed "$seed" > "$out/random_$seed.log" 2>&1 || status=1
  echo "$(grep -m 1 -E "^(PASS|FAIL)" "$out/random_$seed.log") (seed $seed)"
  grep -q '^PASS random_links' "$out/random_$seed.log" || { sed -n '2,6p' "$out/random_$seed.log"; status=1; }
done

# PLANTED FAULTS
# The checker itself, then two RTL mutations in scratch copies.
if "$out/obj/merge_unit" planted_fields > "$out/planted_fields.log" 2>&1; then
  echo "FAIL planted_fields was not caught"
  status=1
else
  echo "CAUGHT planted_fields: $(sed -n 2p "$out/planted_fields.log" | sed 's/^ *//')"
fi

mutant() {
  local name=$1 from=$2 to=$3 run_cases=$4
  mkdir -p "$out/$name"
  python3 -c 'import sys; text = open(sys.argv[1]).read(); assert text.count(sys.argv[2]) == 1, "line not found once"
open(sys.argv[4], "w").write(text.replace(sys.argv[2], sys.argv[3]))' \
    rtl/merge/path_merge.sv "$from" "$to" "$out/$name/path_merge.sv" || { echo "FAIL $name: not applied"; status=1; return; }
  verilate "$out/$name/obj" $(echo $rtl | sed "s|rtl/merge/path_merge.sv|$out/$name/path_merge.sv|") || {
    echo "FAIL $name: build"; status=1; return; }
  if "$out/$name/obj/merge_unit" $run_cases > "$out/$name.log" 2>&1; then
    echo "FAIL $name was not caught"
    status=1
  else
    echo "CAUGHT $name: $(grep -m 1 '^FAIL' "$out/$name.log")"
  fi
}

mutant mutant_duplicate 'assign accept       = accept_tests && !duplicate;' 'assign accept       = accept_tests;' \
  "duplicates duplicates_held c5_tag_forwarding"
mutant mutant_waited 'assign waited_for = live | holds_data;' 'assign waited_for = live;' "c4_both_ports_reset c4_draining_fifo"
mutant mutant_frame_time 'frame_time_tick  <= stage4.arrival;' 'frame_time_tick  <= tick_count;' \
  "frame_time_after_switch"
mutant mutant_earlier 'if (stage4_first_time || stage4_earlier) begin' 'if (stage4_first_time) begin' \
  "frame_time_earlier_copy"
mutant mutant_release "tests_next.unreleased     = stage1_held;" "tests_next.unreleased     = 1'b0;" "stall_unreleased"

# The window check must see an offset test that is one off after an advance.
mutant mutant_window "tests_next.at_reader      = stage1_offset.one;" "tests_next.at_reader      = stage1_offset.zero;" \
  "random_links --seed 1"

# A new-stream copy below the start of its stream, with the reader behind
mutant mutant_start "head_early[p]      <= boundary_any && head_lead_start[p][31];" \
  "head_early[p]      <= 1'b0;" "restart_lower_copy"

# The two restart rules: a second newer stream counts as switched, and an
# older stream is taken up after the absence time.
mutant mutant_second_stream "                         stream_newer(head_stream[p], current_stream);" \
  "                         1'b0;" "two_newer_streams"
mutant mutant_absent "stage1_newer || absent_expired;" \
  "stage1_newer;" "lower_stream"

[ "$status" -eq 0 ] && echo "merge unit bench: every case passed, every planted fault caught"
exit "$status"
