#!/usr/bin/env bash
set -euo pipefail

seed=${1:?usage: flow/pnr.sh SEED SYNTH_DIR OUT_DIR}
synth=${2:?usage: flow/pnr.sh SEED SYNTH_DIR OUT_DIR}
out=${3:?usage: flow/pnr.sh SEED SYNTH_DIR OUT_DIR}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"

for tool in nextpnr-ecp5 ecppack python3; do
  command -v "$tool" >/dev/null || { echo "pnr: $tool not found" >&2; exit 1; }
done
[ -s "$synth/receiver_top.json" ] || { echo "pnr: $synth/receiver_top.json missing" >&2; exit 1; }

cd "$root"

# FIT CHECK
# nextpnr goes on placing a design larger than the device and never
# legalises it, so packing runs alone first and an over-full resource stops
# the run here with the packer's own figures.
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$synth/receiver_top.json" --lpf constraints/receiver.lpf \
  --pack-only -l "$out/pack.log" >/dev/null 2>&1 \
  || { echo "pnr: packing failed, see $out/pack.log" >&2; tail -5 "$out/pack.log" >&2; exit 1; }
python3 flow/fit_check.py "$out/pack.log" || exit 1
[ "${PACK_ONLY:-0}" = 0 ] || exit 0

# A timing miss makes nextpnr stop with an error after its report is
# written, so the summary still runs and the seed fails afterwards.
# The SRAM read capture registers and their routes from the pads are fixed
# before placement and routing. FLOORPLAN names a further pre-place script
# with region constraints, for example constraints/floorplan.py.
floorplan=(--pre-place constraints/capture_place.py --pre-route constraints/capture_route.py)
[ -z "${FLOORPLAN:-}" ] || floorplan+=(--pre-place "$FLOORPLAN")

status=0
capture_window=1.13,2.06
timing_db=/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json
export CAPTURE_WINDOW=$capture_window CAPTURE_TIMING=$timing_db
NET_DELAYS="$out/net_delays.tsv" nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$synth/receiver_top.json" --lpf constraints/receiver.lpf \
  --placer static --seed "$seed" "${floorplan[@]}" \
  --report "$out/report.json" --detailed-timing-report --write "$out/routed.json" \
  --post-route flow/net_delays.py \
  --textcfg "$out/receiver_top.config" -l "$out/pnr.log" > "$out/scripts.log" 2>&1 || status=$?
[ -s "$out/report.json" ] || { echo "pnr: nextpnr failed on seed $seed, see $out/pnr.log" >&2; tail -5 "$out/pnr.log" >&2; exit 1; }

targets=mem_clk=150,sram_rd_clk=150,dec_clk=93.75,tx_clk=125,pix_clk=78.125,rgmii_a_rxc=125,rgmii_b_rxc=125
python3 flow/timing_report.py "$out/report.json" \
  --targets "$targets" \
  --crossing-limits 'sram_rd_clk>mem_clk=4.2' \
  --limits DP16KD=153 \
  --netlist "$synth/receiver_top.json" --log "$out/pnr.log" \
  | tee "$out/summary.txt" || status=1

# Every crossing of the netlist, with its synchronizer and routed delay.
python3 flow/crossings.py "$out/report.json" "$out/net_delays.tsv" "$synth/receiver_top.json" \
  --targets "$targets" --related 'sram_rd_clk>mem_clk=4.2' \
  | tee -a "$out/summary.txt" || status=1

# Every read data bit of both SRAMs, from its pad through the input buffer
# and its route to the capture register, against the read budget's window.
python3 flow/capture_check.py "$out/routed.json" "$out/net_delays.tsv" --timing "$timing_db" \
  --bus sram_a_dq:36:sram_a_clk --bus sram_b_dq:36:sram_b_clk --clock sram_rd_clk --window "$capture_window" \
  | tee -a "$out/summary.txt" || status=1

python3 flow/path_report.py "$out/routed.json" "$out/net_delays.tsv" --targets "$targets" \
  --log "$out/pnr.log" > "$out/paths.txt" || status=1

if [ -s "$out/routed.json" ]; then
  python3 tools/placement_png.py "$out/routed.json" "$out/placement.png" || status=1
fi

[ "$status" -eq 0 ] || { echo "pnr: seed $seed missed, see $out/summary.txt and $out/pnr.log" >&2; exit 1; }
ecppack --compress "$out/receiver_top.config" "$out/receiver_top.bit"
