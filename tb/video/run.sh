#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/pixel/video}
mkdir -p "$out"
verilator --cc --exe --build -j 3 -Wall -Wno-fatal -O2 --x-assign unique --x-initial unique \
  -CFLAGS "-O2 -std=c++17" \
  --Mdir "$out" --top-module video_pair \
  "$root/tb/models/ecp5_models.sv" "$root/rtl/lib/sync_bit.sv" "$root/rtl/lib/pulse_sync.sv" \
  "$root/rtl/lib/handshake_sync.sv" "$root/rtl/lib/block_ram.sv" "$root/rtl/lib/async_fifo.sv" \
  "$root/rtl/idwt/idwt_fifo.sv" "$root/rtl/idwt/idwt_skid.sv" \
  "$root/rtl/video/frame_seq.sv" "$root/rtl/video/video_out.sv" \
  "$root/tb/video/video_pair.sv" "$root/tb/video/video_tb.cpp" > "$out/build.log" 2>&1
"$out/Vvideo_pair" +verilator+rand+reset+2 +verilator+seed+7 noreset
"$out/Vvideo_pair" +verilator+rand+reset+2 +verilator+seed+9
"$out/Vvideo_pair" +verilator+rand+reset+2 +verilator+seed+11 wide

# Latency limit at VID_HTOTAL 1,953, which a listed miss may fail
status=0
"$out/Vvideo_pair" +verilator+rand+reset+2 +verilator+seed+13 limit > "$out/limit.log" || status=$?
grep -E '^(FAIL|latest write|aged frames|[0-9]+ passed)' "$out/limit.log" | head -n 12
listed=no
sed 's/ *#.*//' "$root/tb/unit/known_misses.txt" | grep -qxF 'video-test limit' && listed=yes
if [ $status -eq 0 ]; then
  [ $listed = no ] || { echo "video-test: the limit run passes, take it off tb/unit/known_misses.txt"; exit 1; }
else
  grep -q '^[0-9]* passed, [0-9]* failed$' "$out/limit.log" || { echo "video-test: the limit run ended without a result"; exit 1; }
  [ $listed = yes ] || exit 1
  echo "KNOWN MISS video-test limit"
fi
