#!/bin/bash
set -euo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
out=$repo/build/parser
mkdir -p "$out"
iverilog -g2012 -o "$out/xcheck" -s xcheck_tb "$repo/rtl/parser/ring_prefetch.sv" \
  "$repo/rtl/parser/j2k_parser.sv" "$repo/rtl/dispatch/cb_dispatch.sv" "$repo/tb/parser/xcheck_tb.sv" \
  2> "$out/xcheck.build"
vvp "$out/xcheck" | tee "$out/xcheck.log"
grep -q "^xcheck: 0 cycles" "$out/xcheck.log"
