#!/usr/bin/env bash
# Usage: tb/top/xcheck.sh OUT_DIR [plant]
set -euo pipefail

out=${1:?usage: tb/top/xcheck.sh OUT_DIR [plant]}
plant=${2:-}
rtl=${XCHECK_RTL:-rtl}
mkdir -p "$out"
rm -f "$out/top" "$out/units"
command -v iverilog >/dev/null || { echo "FAIL xcheck: iverilog not found"; exit 1; }
test -f "$rtl/receiver_top.sv" || { echo "FAIL xcheck: no receiver_top.sv under $rtl"; exit 1; }
flags=()
caught=0
status=0

# A planted run exits with 1 only when its simulation caught the unknown, so
# that a compile failure or a missing verdict never counts as caught.
verdict() {
  local name=$1 log=$2
  grep -E '^(xcheck|PASS|FAIL)' "$log" | head -20
  if [ "$plant" = plant ]; then
    if grep -qE '^FAIL xcheck: [0-9]+ (samples with an unknown output|unknown control values)' "$log"; then
      echo "CAUGHT planted unknown in the $name run"
      caught=$((caught + 1))
    else
      echo "FAIL xcheck of $name: the planted unknown was not caught"
    fi
  else
    grep -q '^PASS xcheck' "$log" || status=1
  fi
}

# WHOLE TOP
# Every source file is named, packages first, because Icarus does not bind
# the names of a wildcard package import in a module it loads from a -y folder.
mapfile -t sources < <({ find "$rtl" -name '*_pkg.sv' | sort
                         find "$rtl" -name '*.sv' ! -name '*_pkg.sv' ! -name ecp5_cells.sv ! -path '*/stubs/*' |
                           sort; })
[ "$plant" = plant ] && flags=(-P xcheck_tb.PLANT=1)
if iverilog -g2012 "${flags[@]}" -o "$out/top" -s xcheck_tb tb/top/xcheck_tb.sv tb/models/sram_model.sv \
     tb/models/ecp5_models.sv "${sources[@]}" > "$out/top_compile.log" 2>&1; then
  timeout 1800 vvp -n "$out/top" > "$out/top_run.log" 2>&1 || true
  verdict receiver_top "$out/top_run.log"
else
  grep -vE 'sorry: (constant selects|Case unique)' "$out/top_compile.log" | head -5
  echo "FAIL xcheck of receiver_top: Icarus cannot compile it"
  status=1
fi

# SRAM CONTROLLERS AND VIDEO RASTER
[ "$plant" = plant ] && flags=(-P xcheck_units_tb.PLANT=1)
iverilog -g2012 -Y .sv "${flags[@]}" -o "$out/units" -s xcheck_units_tb tb/top/xcheck_units_tb.sv \
  tb/models/sram_model.sv tb/models/ecp5_models.sv rtl/platform/sram_ctrl.sv rtl/platform/sram_ctrl_core.sv \
  rtl/platform/sram_io.sv rtl/video/video_out.sv rtl/platform/video_io.sv -y rtl/lib \
  > "$out/units_compile.log" 2>&1 || { tail -5 "$out/units_compile.log"; echo "FAIL xcheck of the units: compile"; status=1; }
if [ -f "$out/units" ]; then
  timeout 1800 vvp -n "$out/units" > "$out/units_run.log" 2>&1 || true
  verdict units "$out/units_run.log"
fi

if [ "$plant" = plant ]; then
  [ "$caught" -eq 2 ] && exit 1
  exit 0
fi
exit $status
