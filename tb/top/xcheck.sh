#!/usr/bin/env bash
# Usage: tb/top/xcheck.sh OUT_DIR [plant]
set -euo pipefail

out=${1:?usage: tb/top/xcheck.sh OUT_DIR [plant]}
plant=${2:-}
mkdir -p "$out"
command -v iverilog >/dev/null || { echo "FAIL xcheck: iverilog not found"; exit 1; }

# Icarus 13 rejects the part selects with a variable index in t1_pkg.sv, so
# the package is read only while the top instantiates a decoder.
sources=$(flow/rtl_files.sh receiver_top | sed 's|rtl/lib/ecp5_cells.sv||')
if ! grep -q '^\s*t1_decoder\b' rtl/receiver_top.sv; then
  sources=$(echo "$sources" | sed 's|rtl/t1/t1_pkg.sv||')
fi

flags=()
[ "$plant" = plant ] && flags+=(-P xcheck_tb.PLANT=1)
iverilog -g2012 -Y .sv "${flags[@]}" -o "$out/xcheck" -s xcheck_tb tb/top/xcheck_tb.sv tb/models/sram_model.sv \
  tb/models/ecp5_models.sv $sources > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "FAIL xcheck: compile"; exit 1; }
vvp -n "$out/xcheck" > "$out/run.log" 2>&1 || true
grep -E '^(xcheck|PASS|FAIL)' "$out/run.log" | head -20
grep -q '^PASS xcheck' "$out/run.log"
