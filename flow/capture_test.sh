#!/usr/bin/env bash
set -euo pipefail

out=${1:?usage: flow/capture_test.sh OUT_DIR}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"

for tool in yosys nextpnr-ecp5 python3; do
  command -v "$tool" >/dev/null || { echo "capture-test: $tool not found" >&2; exit 1; }
done

cd "$root"

# The capture placement and routes depend only on the pads and the free
# flip-flops, so both SRAM pin sets alone, with the receiver's pins, give the
# routes of the full design. Window and cell timing are those of pnr.sh.
window=$(sed -n 's/^capture_window=//p' flow/pnr.sh)
timing_db=$(sed -n 's/^timing_db=//p' flow/pnr.sh)
[ -n "$window" ] && [ -n "$timing_db" ] || { echo "capture-test: no capture window in flow/pnr.sh" >&2; exit 1; }

yosys -q -l "$out/synth.log" -p "read_slang --top capture_top tb/capture/capture_top.sv \
  rtl/platform/sram_io.sv rtl/lib/ecp5_cells.sv --empty-blackboxes; \
  synth_ecp5 -nowidelut -top capture_top -json $out/capture_top.json"

grep -E '"(ref_clk|sram_[ab]_[a-z_]+(\[[0-9]+\])?)"' constraints/receiver.lpf > "$out/capture.lpf"
grep -E '^FREQUENCY NET "(mem_clk|sram_rd_clk)"' constraints/receiver.lpf >> "$out/capture.lpf"
[ "$(grep -c sram_ "$out/capture.lpf")" -ge 240 ] || { echo "capture-test: SRAM pins missing from constraints/receiver.lpf" >&2; exit 1; }

CAPTURE_WINDOW=$window CAPTURE_TIMING=$timing_db NET_DELAYS="$out/net_delays.tsv" nextpnr-ecp5 \
  --85k --package CABGA381 --speed 8 --json "$out/capture_top.json" --lpf "$out/capture.lpf" \
  --lpf-allow-unconstrained --placer static \
  --pre-place constraints/capture_place.py --pre-route constraints/capture_route.py \
  --post-route flow/net_delays.py --write "$out/routed.json" -l "$out/pnr.log" > "$out/scripts.log" 2>&1 \
  || { echo "capture-test: nextpnr failed, see $out/pnr.log" >&2; tail -5 "$out/pnr.log" >&2; exit 1; }

python3 flow/capture_check.py "$out/routed.json" "$out/net_delays.tsv" --timing "$timing_db" \
  --bus sram_a_dq:36:sram_a_clk --bus sram_b_dq:36:sram_b_clk --clock sram_rd_clk --window "$window" \
  | tee "$out/summary.txt"
