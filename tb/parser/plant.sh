#!/bin/bash
set -uo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
out=$repo/build/parser/plant
mkdir -p "$out"
python3 "$repo/tb/parser/make_stream.py" --out "$out/s" --seed 12 --frames 8 --max-length 80 --lose 10,11 --lose-before-tile 0:1,1:1 > /dev/null
tiles=$(grep -c '^tile ' "$out/s.expect")
failed=0

run() {
  local name=$1 file=$2 from=$3 to=$4 plus=${5:-}
  mkdir -p "$out/$name"
  cp "$repo/rtl/parser/ring_prefetch.sv" "$repo/rtl/parser/j2k_parser.sv" \
     "$repo/rtl/dispatch/cb_dispatch.sv" "$out/$name/"
  python3 - "$out/$name/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if old not in text:
    sys.exit("pattern not found")
open(path, "w").write(text.replace(old, new, 1))
PY
  if [ $? -ne 0 ]; then
    echo "$name: pattern not found, NOT RUN"
    failed=1
    return
  fi
  verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module parser_tb \
    -Mdir "$out/$name/obj" -o V "$out/$name/ring_prefetch.sv" "$out/$name/j2k_parser.sv" \
    "$out/$name/cb_dispatch.sv" "$repo/tb/parser/parser_tb.sv" > "$out/$name/build.log" 2>&1
  cp "$out/s.tokens" "$out/s.payload" "$out/s.expect" "$out/s.offsets" "$out/$name/"
  timeout 600 "$out/$name/obj/V" +prefix="$out/$name/s" +tiles="$tiles" $plus > "$out/$name/sim.log" 2>&1
  local bench=$(grep -c '^ERROR' "$out/$name/sim.log")
  python3 "$repo/tb/parser/check_log.py" "$out/$name/s" > "$out/$name/check.log" 2>&1
  local check=$?
  if [ "$bench" -gt 0 ] || [ $check -ne 0 ]; then
    echo "$name: bench errors $bench, check_log exit $check: CAUGHT"
  else
    echo "$name: MISSED"
    failed=1
  fi
}

run erasure_flag j2k_parser.sv "pass_erased <= pass_erased || cur_lost;
            pass_rest <= '0;" "pass_erased <= pass_erased;
            pass_rest <= '0;"
run release_ignores_queue cb_dispatch.sv "release_sequence <= head_seq_ok ? head_seq : hold_delay[1];" \
  "release_sequence <= hold_delay[1];"
run publish_before_body j2k_parser.sv "            resume <= S_PASS_SETTLE;
            state <= S_NEXT;" "            cur_off <= '0;
            state <= S_PASS_SETTLE;"
run lost_mask cb_dispatch.sv "assign release_lost = ~head_fields.published;" \
  "assign release_lost = '0;"
run rolled_count cb_dispatch.sv "head_rolled <= release_rolled;" "head_rolled <= 5'd0;" +rollback
run reclaim_missing cb_dispatch.sv "        buffer_free <= ~buffer_held;" "        buffer_free <= buffer_free;" \
  "+reclaim_at=5000 +reclaim_every=2000 +limit=3000000"
run job_offset cb_dispatch.sv "      5'd6: block_offset = 15'h7000;" "      5'd6: block_offset = 15'h7200;"
run job_buffer cb_dispatch.sv "          job_out_addr <= {1'b0, event_buffer, block_offset(ev_block)};" \
  "          job_out_addr <= {1'b0, event_buffer ^ {2'b0, ev_block == 5'd9}, block_offset(ev_block)};"
exit $failed
