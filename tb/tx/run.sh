#!/usr/bin/env bash
set -uo pipefail

# Usage: tb/tx/run.sh BUILD_DIR
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:?usage: tb/tx/run.sh BUILD_DIR}
mkdir -p "$out"
cd "$root"
status=0

# One bench: build, run, and look for its PASS line.
bench() {
  local top=$1
  shift
  if ! verilator --binary --timing -Wno-fatal -O2 --top-module "$top" -Mdir "$out/$top" "$@" \
       > "$out/$top.build.log" 2>&1; then
    echo "FAIL $top: build, see $out/$top.build.log"
    status=1
    return
  fi
  "$out/$top/V$top" > "$out/$top.log" 2>&1
  grep -E '^(ERROR|PASS|FAIL)' "$out/$top.log" | head -20
  grep -q "^PASS $top\$" "$out/$top.log" || { grep -q "^FAIL $top" "$out/$top.log" || echo "FAIL $top: no result line"; status=1; }
}

bench tb_tx_status rtl/rx/rx_crc_pkg.sv rtl/tx/tx_status.sv +incdir+tb/rx tb/tx/tb_tx_status.sv
bench tb_tx_settings rtl/lib/sync_bit.sv rtl/lib/handshake_sync.sv rtl/top/config_sync.sv \
  rtl/rx/rx_crc_pkg.sv rtl/tx/tx_status.sv +incdir+tb/rx tb/tx/tb_tx_settings.sv

tb/tx/equivalence.sh "$out/equivalence" || status=1
exit $status
