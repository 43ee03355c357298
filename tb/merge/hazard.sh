#!/usr/bin/env bash
# Directed headers for the stage 3 compares of K, with the bound checkers.
set -uo pipefail

out=${1:?usage: tb/merge/hazard.sh OUT}
mkdir -p "$out"
verilator --cc --exe --build -O2 -j 1 --no-timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module path_merge -Mdir "$out/obj" -CFLAGS "-O2 -std=c++17" -o merge_hazard \
  rtl/lib/block_ram.sv tb/models/ecp5_models.sv rtl/merge/merge_port_reader.sv rtl/merge/merge_ring_writer.sv \
  rtl/merge/merge_tables.sv rtl/merge/path_merge.sv tb/merge/merge_window_check.sv "$PWD/tb/merge/merge_hazard.cpp" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "FAIL hazard: build"; exit 1; }
"$out/obj/merge_hazard" | tee "$out/hazard.log"
grep -q "^PASS hazard" "$out/hazard.log" || { echo "FAIL hazard"; exit 1; }
