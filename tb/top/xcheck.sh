#!/usr/bin/env bash
# Usage: tb/top/xcheck.sh OUT_DIR [plant]
set -euo pipefail

out=${1:?usage: tb/top/xcheck.sh OUT_DIR [plant]}
plant=${2:-}
mkdir -p "$out"
command -v iverilog >/dev/null || { echo "FAIL xcheck: iverilog not found"; exit 1; }
flags=()
status=0

# WHOLE TOP
# Icarus 13 rejects t1_pkg.sv, so it is read only while the top has a decoder,
# and the compile then fails and is reported.
sources=$(flow/rtl_files.sh receiver_top | sed 's|rtl/lib/ecp5_cells.sv||')
if ! grep -q '^\s*t1_decoder\b' rtl/receiver_top.sv; then
  sources=$(echo "$sources" | sed 's|rtl/t1/t1_pkg.sv||')
fi
[ "$plant" = plant ] && flags=(-P xcheck_tb.PLANT=1)
if iverilog -g2012 -Y .sv "${flags[@]}" -o "$out/top" -s xcheck_tb tb/top/xcheck_tb.sv tb/models/sram_model.sv \
     tb/models/ecp5_models.sv $sources > "$out/top_compile.log" 2>&1; then
  vvp -n "$out/top" > "$out/top_run.log" 2>&1 || true
  grep -E '^(xcheck|PASS|FAIL)' "$out/top_run.log" | head -20
  grep -q '^PASS xcheck' "$out/top_run.log" || status=1
else
  grep -v 'sorry: constant selects' "$out/top_compile.log" | head -5
  echo "FAIL xcheck of receiver_top: Icarus cannot compile it"
  status=1
fi

# SRAM CONTROLLERS AND VIDEO RASTER
[ "$plant" = plant ] && flags=(-P xcheck_units_tb.PLANT=1)
iverilog -g2012 -Y .sv "${flags[@]}" -o "$out/units" -s xcheck_units_tb tb/top/xcheck_units_tb.sv \
  tb/models/sram_model.sv tb/models/ecp5_models.sv rtl/platform/sram_ctrl.sv rtl/platform/sram_ctrl_core.sv \
  rtl/platform/sram_io.sv rtl/video/video_out.sv rtl/platform/video_io.sv -y rtl/lib \
  > "$out/units_compile.log" 2>&1 || { tail -5 "$out/units_compile.log"; echo "FAIL xcheck of the units: compile"; exit 1; }
vvp -n "$out/units" > "$out/units_run.log" 2>&1 || true
grep -E '^(xcheck|PASS|FAIL)' "$out/units_run.log" | head -20
grep -q '^PASS xcheck' "$out/units_run.log" || status=1
exit $status
