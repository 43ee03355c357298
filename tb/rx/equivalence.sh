#!/usr/bin/env bash
set -euo pipefail

# Usage: tb/rx/equivalence.sh BUILD_DIR [REFERENCE_COMMIT] [SEEDS]
# The reference is the receive chain at REFERENCE_COMMIT with its modules renamed.
# Flops without a reset start at random values.
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:?usage: tb/rx/equivalence.sh BUILD_DIR [REFERENCE_COMMIT] [SEEDS]}
commit=${2:-b82a48f}
seeds=${3:-1 2 3}
mkdir -p "$out/reference"
cd "$root"

for unit in rgmii_rx mac_rx ip_udp_filter transport_check rx_port; do
  git show "$commit:rtl/rx/$unit.sv" |
    sed -E 's/\b(rgmii_rx|mac_rx|ip_udp_filter|transport_check|rx_port) (framing|mac|filter|transport|\()/reference_\1 \2/' \
    > "$out/reference/$unit.sv"
done

verilator --binary --timing -Wno-fatal -O2 --x-assign unique --x-initial unique \
  --top-module tb_rx_equivalence -Mdir "$out/obj" \
  rtl/rx/rx_crc_pkg.sv rtl/rx/rgmii_rx.sv rtl/rx/mac_rx.sv rtl/rx/ip_udp_filter.sv rtl/rx/transport_check.sv \
  rtl/rx/rx_port.sv "$out"/reference/*.sv +incdir+tb/rx tb/rx/tb_rx_equivalence.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }

status=0
for seed in $seeds; do
  "$out/obj/Vtb_rx_equivalence" "+seed=$seed" +verilator+rand+reset+2 "+verilator+seed+$seed" \
    > "$out/seed-$seed.log"
  grep -E '^(ERROR|[0-9]+ frames)' "$out/seed-$seed.log" | head -12
  grep -q '^PASS tb_rx_equivalence$' "$out/seed-$seed.log" || status=1
done
exit $status
