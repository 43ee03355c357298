#!/usr/bin/env bash
set -euo pipefail

out=${1:?usage: tb/lib/run.sh OUT_DIR}
mkdir -p "$out"
command -v iverilog >/dev/null || { echo "lib-test: iverilog not found" >&2; exit 1; }
fifo_sources=(rtl/lib/async_fifo.sv rtl/lib/sync_bit.sv rtl/lib/handshake_sync.sv rtl/lib/block_ram.sv
              tb/models/ecp5_models.sv)

# async_fifo: depth, commit mode, block RAM
# The last field spaces the datagrams and checks one rd_commit pulse per datagram.
for config in "16 0 0 0" "16 1 0 0" "256 0 1 0" "2048 1 1 0" "4096 1 1 0" "1024 1 1 48"; do
  read -r depth commit block gap <<< "$config"
  name=async_fifo_${depth}_${commit}_${block}_${gap}
  iverilog -g2012 -o "$out/$name" -s async_fifo_tb -P async_fifo_tb.DEPTH="$depth" \
    -P async_fifo_tb.COMMIT="$commit" -P async_fifo_tb.BLOCK_RAM="$block" -P async_fifo_tb.COMMIT_GAP="$gap" \
    tb/lib/async_fifo_tb.sv "${fifo_sources[@]}"
  vvp -n "$out/$name" > "$out/$name.log"
  tail -n 3 "$out/$name.log"
  grep -q '^PASS$' "$out/$name.log"
done

iverilog -g2012 -o "$out/cdc" -s cdc_tb tb/lib/cdc_tb.sv rtl/lib/sync_bit.sv rtl/lib/sync_reset.sv \
  rtl/lib/pulse_sync.sv rtl/lib/handshake_sync.sv rtl/lib/tick_gen.sv
vvp -n "$out/cdc" > "$out/cdc.log"
tail -n 3 "$out/cdc.log"
grep -q '^PASS$' "$out/cdc.log"
