#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/pixel/idwt}
mkdir -p "$out"
verilator --cc --exe --build -j 3 -Wall -Wno-fatal -O2 --x-assign unique --x-initial unique \
  -CFLAGS "-O2 -std=c++17 -I$root/model" \
  --Mdir "$out" --top-module idwt53 \
  "$root/rtl/idwt/idwt53.sv" "$root/rtl/idwt/idwt_level.sv" \
  "$root/rtl/idwt/idwt_fifo.sv" "$root/rtl/idwt/idwt_skid.sv" "$root/rtl/idwt/line_ram.sv" "$root/rtl/lib/reg_copy.sv" \
  "$root/tb/idwt/idwt53_tb.cpp" "$root/model/codec/dwt.cpp" > "$out/build.log"
"$out/Vidwt53" +verilator+rand+reset+2 +verilator+seed+7
