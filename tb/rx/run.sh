#!/usr/bin/env bash
set -euo pipefail

out=${1:?usage: tb/rx/run.sh OUT_DIR}
mkdir -p "$out"
for tool in iverilog verilator; do
  command -v "$tool" >/dev/null || { echo "rx-test: $tool not found" >&2; exit 1; }
done

# Link state and RX_LINK_DROPS
iverilog -g2012 -o "$out/link_state" -s tb_link_state tb/rx/tb_link_state.sv rtl/rx/link_state.sv
vvp -n "$out/link_state" > "$out/link_state.log"
tail -n 2 "$out/link_state.log"
grep -q '^PASS tb_link_state$' "$out/link_state.log"

# PHY holds and soft resets, which a listed miss may fail
vvp -n "$out/link_state" +holds > "$out/link_state_holds.log"
grep -E '^(ERROR|PASS|FAIL)' "$out/link_state_holds.log"
listed=no
sed 's/ *#.*//' tb/unit/known_misses.txt | grep -qxF 'rx-test link_state holds' && listed=yes
if grep -q '^PASS tb_link_state holds$' "$out/link_state_holds.log"; then
  [ $listed = no ] || { echo "rx-test: link_state holds passes, take it off tb/unit/known_misses.txt"; exit 1; }
else
  [ $listed = yes ] || exit 1
  echo "KNOWN MISS rx-test link_state holds"
fi

# Receive port
verilator --binary --timing -Wno-fatal -O2 -j 3 --top-module tb_rx_port -Mdir "$out/rx_port" \
  rtl/rx/rx_crc_pkg.sv rtl/rx/rgmii_rx.sv rtl/rx/mac_rx.sv rtl/rx/ip_udp_filter.sv \
  rtl/rx/transport_check.sv rtl/rx/rx_port.sv +incdir+tb/rx tb/rx/tb_rx_port.sv > "$out/rx_port.build.log" 2>&1
"$out/rx_port/Vtb_rx_port" > "$out/rx_port.log"
tail -n 3 "$out/rx_port.log"
grep -q '^PASS tb_rx_port$' "$out/rx_port.log"
