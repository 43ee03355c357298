#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
command -v verilator >/dev/null || { echo "lint: verilator not found" >&2; exit 1; }

# Unconnected output pins are left open on purpose, so PINCONNECTEMPTY is
# waived. Every other warning fails.
flags=(--lint-only -Wall --timing --timescale 1ns/1ps -Wno-PINCONNECTEMPTY)
models=tb/models/ecp5_models.sv
mapfile -t platform < <(find rtl/lib rtl/platform -name '*.sv' ! -name ecp5_cells.sv | sort)

for top in sync_bit sync_reset pulse_sync handshake_sync tick_gen block_ram async_fifo \
           clock_reset soft_stretch sram_io sram_ctrl_core sram_ctrl mem_bridge rgmii_rx_io rgmii_tx_io video_io; do
  verilator "${flags[@]}" --top-module "$top" "$models" "${platform[@]}"
done
verilator "${flags[@]}" --top-module async_fifo -GDEPTH=4096 -GCOMMIT=1 "$models" "${platform[@]}"
verilator "${flags[@]}" --top-module block_ram -GWIDTH=9 "$models" "${platform[@]}"

# Whole design, read the way synthesis reads it
sources=$(flow/rtl_files.sh receiver_top | sed 's|rtl/lib/ecp5_cells.sv||')
verilator "${flags[@]}" --top-module receiver_top "$models" $sources
echo "lint: clean"
