#!/usr/bin/env bash
set -euo pipefail

# Usage: tb/tx/equivalence.sh BUILD_DIR [REFERENCE_COMMIT] [SEEDS]
# The reference is tx_status at REFERENCE_COMMIT with its module renamed.
# Flops without a reset start at random values.
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:?usage: tb/tx/equivalence.sh BUILD_DIR [REFERENCE_COMMIT] [SEEDS]}
commit=${2:-b82a48f}
seeds=${3:-1 2 3}
mkdir -p "$out/reference"
cd "$root"

git show "$commit:rtl/tx/tx_status.sv" | sed -E 's/^module tx_status\b/module reference_tx_status/' \
  > "$out/reference/tx_status.sv"

verilator --binary --timing -Wno-fatal -O2 --x-assign unique --x-initial unique \
  --top-module tb_tx_equivalence -Mdir "$out/obj" \
  rtl/rx/rx_crc_pkg.sv rtl/tx/tx_status.sv "$out/reference/tx_status.sv" tb/tx/tb_tx_equivalence.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

status=0
for seed in $seeds; do
  "$out/obj/Vtb_tx_equivalence" "+seed=$seed" +verilator+rand+reset+2 "+verilator+seed+$seed" \
    > "$out/seed-$seed.log"
  grep -E '^(ERROR|[0-9]+ reports)' "$out/seed-$seed.log" | head -12
  grep -q '^PASS tb_tx_equivalence$' "$out/seed-$seed.log" || status=1
done
exit $status
