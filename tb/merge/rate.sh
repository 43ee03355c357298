#!/usr/bin/env bash
# Back-to-back rate of path_merge, of this build and optionally of the path_merge.sv of a given commit.
set -uo pipefail

out=${1:?usage: tb/merge/rate.sh OUT [COMMIT]}
reference=${2:-}
mkdir -p "$out"
common="rtl/lib/block_ram.sv tb/models/ecp5_models.sv rtl/merge/merge_port_reader.sv rtl/merge/merge_ring_writer.sv
        rtl/merge/merge_tables.sv"

build() {
  local dir=$1 source=$2
  mkdir -p "$dir"
  verilator --cc --exe --build -O2 -j 2 --no-timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module path_merge -Mdir "$dir" -CFLAGS "-O2 -std=c++17" -o merge_rate $common "$source" \
    "$PWD/tb/merge/merge_rate.cpp" > "$dir.log" 2>&1 || { tail -20 "$dir.log"; return 1; }
}

build "$out/obj" rtl/merge/path_merge.sv || { echo "FAIL rate: build"; exit 1; }
echo "this build:"
"$out/obj/merge_rate" || { echo "FAIL rate: run"; exit 1; }
if [ -n "$reference" ]; then
  git show "$reference:rtl/merge/path_merge.sv" > "$out/path_merge_reference.sv" || exit 1
  build "$out/reference" "$out/path_merge_reference.sv" || { echo "FAIL rate: reference build"; exit 1; }
  echo "$reference:"
  "$out/reference/merge_rate" || { echo "FAIL rate: reference run"; exit 1; }
fi
