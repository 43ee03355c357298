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
