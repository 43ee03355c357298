#!/usr/bin/env bash
set -euo pipefail

out=${1:?usage: tb/platform/run.sh OUT_DIR}
mkdir -p "$out"
command -v iverilog >/dev/null || { echo "platform-test: iverilog not found" >&2; exit 1; }
library=(rtl/lib/async_fifo.sv rtl/lib/sync_bit.sv rtl/lib/handshake_sync.sv rtl/lib/block_ram.sv)
models=(tb/models/sram_model.sv tb/models/ecp5_models.sv)

# Both benches run at the fastest and slowest assumed FPGA output delay.
for board in 3.3 5.9; do
  iverilog -g2012 -DECP5_OUTPUT_DELAY="$board" -o "$out/sram_ctrl_$board" -s sram_ctrl_tb \
    -P sram_ctrl_tb.BOARD_NS="$board" tb/platform/sram_ctrl_tb.sv "${models[@]}" \
    rtl/platform/sram_ctrl.sv rtl/platform/sram_ctrl_core.sv rtl/platform/sram_io.sv
  vvp -n "$out/sram_ctrl_$board" > "$out/sram_ctrl_$board.log"
  tail -n 3 "$out/sram_ctrl_$board.log"
  grep -q '^PASS$' "$out/sram_ctrl_$board.log"

  iverilog -g2012 -DECP5_OUTPUT_DELAY="$board" -o "$out/mem_bridge_$board" -s mem_bridge_tb \
    -P mem_bridge_tb.BOARD_NS="$board" tb/platform/mem_bridge_tb.sv "${models[@]}" \
    rtl/platform/sram_ctrl.sv rtl/platform/sram_ctrl_core.sv rtl/platform/sram_io.sv rtl/platform/mem_bridge.sv "${library[@]}"
  vvp -n "$out/mem_bridge_$board" > "$out/mem_bridge_$board.log"
  tail -n 3 "$out/mem_bridge_$board.log"
  grep -q '^PASS$' "$out/mem_bridge_$board.log"
done

# The bridge again with the 17 clients of the receiver
iverilog -g2012 -DECP5_OUTPUT_DELAY=5.9 -o "$out/mem_bridge_17" -s mem_bridge_tb \
  -P mem_bridge_tb.BOARD_NS=5.9 -P mem_bridge_tb.CLIENTS=17 -P mem_bridge_tb.ADDR_BITS=19 \
  tb/platform/mem_bridge_tb.sv "${models[@]}" \
  rtl/platform/sram_ctrl.sv rtl/platform/sram_ctrl_core.sv rtl/platform/sram_io.sv rtl/platform/mem_bridge.sv "${library[@]}"
vvp -n "$out/mem_bridge_17" > "$out/mem_bridge_17.log"
tail -n 3 "$out/mem_bridge_17.log"
grep -q '^PASS$' "$out/mem_bridge_17.log"

iverilog -g2012 -o "$out/clock_reset" -s clock_reset_tb tb/platform/clock_reset_tb.sv \
  tb/models/ecp5_models.sv rtl/platform/clock_reset.sv rtl/platform/soft_stretch.sv \
  rtl/lib/sync_bit.sv rtl/lib/sync_reset.sv rtl/lib/pulse_sync.sv
vvp -n "$out/clock_reset" > "$out/clock_reset.log"
tail -n 3 "$out/clock_reset.log"
grep -q '^PASS$' "$out/clock_reset.log"
