#!/usr/bin/env bash
set -euo pipefail

out=${1:?usage: tb/platform/run.sh OUT_DIR}
mkdir -p "$out"
command -v iverilog >/dev/null || { echo "platform-test: iverilog not found" >&2; exit 1; }
library=(rtl/lib/async_fifo.sv rtl/lib/sync_bit.sv rtl/lib/handshake_sync.sv rtl/lib/block_ram.sv)
models=(tb/models/sram_model.sv tb/models/ecp5_models.sv)
bridge=(tb/platform/mem_bridge_tb.sv "${models[@]}" rtl/platform/sram_ctrl.sv rtl/platform/sram_ctrl_core.sv
  rtl/platform/sram_io.sv rtl/platform/mem_bridge.sv "${library[@]}")

# Both benches run at the fastest and slowest assumed FPGA output delay, each
# with the pad to capture delay at the end of its window that closes the
# read capture margin (shortest with the fast board, longest with the slow).
# The controller bench has the wheel of SRAM B and checks each port's share
# under full load, in grants per nine cycles.
for setting in "3.3 1.13" "5.9 2.06"; do
  read -r board input <<< "$setting"
  iverilog -g2012 -DECP5_OUTPUT_DELAY="$board" -DECP5_INPUT_DELAY="$input" -o "$out/sram_ctrl_$board" -s sram_ctrl_tb \
    -P sram_ctrl_tb.BOARD_NS="$board" -P sram_ctrl_tb.SLOTS=8 -P "sram_ctrl_tb.WHEEL=64'h33111020" \
    -P "sram_ctrl_tb.SHARE=16'h2132" tb/platform/sram_ctrl_tb.sv "${models[@]}" \
    rtl/platform/sram_ctrl.sv rtl/platform/sram_ctrl_core.sv rtl/platform/sram_io.sv
  vvp -n "$out/sram_ctrl_$board" > "$out/sram_ctrl_$board.log"
  tail -n 3 "$out/sram_ctrl_$board.log"
  grep -q '^PASS$' "$out/sram_ctrl_$board.log"

  iverilog -g2012 -DECP5_OUTPUT_DELAY="$board" -DECP5_INPUT_DELAY="$input" -o "$out/mem_bridge_$board" -s mem_bridge_tb \
    -P mem_bridge_tb.BOARD_NS="$board" "${bridge[@]}"
  vvp -n "$out/mem_bridge_$board" > "$out/mem_bridge_$board.log"
  tail -n 3 "$out/mem_bridge_$board.log"
  grep -q '^PASS$' "$out/mem_bridge_$board.log"
done

# SRAM A: three ports with runs of eight, and a bridge with write answers
for setting in "3.3 1.13" "5.9 2.06"; do
  read -r board input <<< "$setting"
  iverilog -g2012 -DECP5_OUTPUT_DELAY="$board" -DECP5_INPUT_DELAY="$input" -o "$out/sram_ctrl_run_$board" -s sram_ctrl_tb \
    -P sram_ctrl_tb.BOARD_NS="$board" -P sram_ctrl_tb.PORTS=3 -P sram_ctrl_tb.RUN=8 -P sram_ctrl_tb.ADDR_BITS=19 \
    tb/platform/sram_ctrl_tb.sv "${models[@]}" \
    rtl/platform/sram_ctrl.sv rtl/platform/sram_ctrl_core.sv rtl/platform/sram_io.sv
  vvp -n "$out/sram_ctrl_run_$board" > "$out/sram_ctrl_run_$board.log"
  tail -n 3 "$out/sram_ctrl_run_$board.log"
  grep -q '^PASS$' "$out/sram_ctrl_run_$board.log"

  iverilog -g2012 -DECP5_OUTPUT_DELAY="$board" -DECP5_INPUT_DELAY="$input" -o "$out/mem_bridge_acks_$board" -s mem_bridge_tb \
    -P mem_bridge_tb.BOARD_NS="$board" -P mem_bridge_tb.WRITE_ACKS=1 "${bridge[@]}"
  vvp -n "$out/mem_bridge_acks_$board" > "$out/mem_bridge_acks_$board.log"
  tail -n 4 "$out/mem_bridge_acks_$board.log"
  grep -q '^PASS$' "$out/mem_bridge_acks_$board.log"
done

# The client counts of the receiver with both kinds of request: 17 as on SRAM B, 9 with write
# answers as on SRAM A
for setting in "17 0 21" "9 1 19"; do
  read -r clients acks bits <<< "$setting"
  iverilog -g2012 -DECP5_OUTPUT_DELAY=5.9 -DECP5_INPUT_DELAY=2.06 -o "$out/mem_bridge_${clients}_$acks" -s mem_bridge_tb \
    -P mem_bridge_tb.BOARD_NS=5.9 -P mem_bridge_tb.CLIENTS="$clients" -P mem_bridge_tb.ADDR_BITS="$bits" \
    -P mem_bridge_tb.WRITE_ACKS="$acks" -P mem_bridge_tb.ORDER=32 "${bridge[@]}"
  vvp -n "$out/mem_bridge_${clients}_$acks" > "$out/mem_bridge_${clients}_$acks.log"
  tail -n 3 "$out/mem_bridge_${clients}_$acks.log"
  grep -q '^PASS$' "$out/mem_bridge_${clients}_$acks.log"
done

# SRAM B as built, a read-only bridge whose clients read words placed in the
# SRAM model beforehand. Icarus prints a $error and carries on, so the ERROR
# lines are counted here.
iverilog -g2012 -DECP5_OUTPUT_DELAY=5.9 -DECP5_INPUT_DELAY=2.06 -o "$out/mem_bridge_read" -s mem_bridge_tb \
  -P mem_bridge_tb.BOARD_NS=5.9 -P mem_bridge_tb.CLIENTS=17 -P mem_bridge_tb.ADDR_BITS=21 \
  -P mem_bridge_tb.WRITE_ACKS=0 -P mem_bridge_tb.READ_ONLY=1 "${bridge[@]}"
vvp -n "$out/mem_bridge_read" > "$out/mem_bridge_read.log"
tail -n 4 "$out/mem_bridge_read.log"
grep -q '^PASS$' "$out/mem_bridge_read.log"
if grep -q '^ERROR' "$out/mem_bridge_read.log"; then
  echo "platform-test: read-only bridge reported an error" >&2
  exit 1
fi

# One write request into the same bridge must be reported by the bridge
# exactly once, and is otherwise answered as a read.
iverilog -g2012 -DECP5_OUTPUT_DELAY=5.9 -DECP5_INPUT_DELAY=2.06 -o "$out/mem_bridge_stray" -s mem_bridge_tb \
  -P mem_bridge_tb.BOARD_NS=5.9 -P mem_bridge_tb.CLIENTS=17 -P mem_bridge_tb.ADDR_BITS=21 \
  -P mem_bridge_tb.WRITE_ACKS=0 -P mem_bridge_tb.READ_ONLY=1 -P mem_bridge_tb.STRAY_WRITE=1 \
  -P mem_bridge_tb.CYCLES=3000 "${bridge[@]}"
vvp -n "$out/mem_bridge_stray" > "$out/mem_bridge_stray.log"
grep '^ERROR' "$out/mem_bridge_stray.log" || true
tail -n 3 "$out/mem_bridge_stray.log"
grep -q '^PASS$' "$out/mem_bridge_stray.log"
reports=$(grep -c '^ERROR: rtl/platform/mem_bridge.sv:' "$out/mem_bridge_stray.log" || true)
errors=$(grep -c '^ERROR' "$out/mem_bridge_stray.log" || true)
if [ "$reports" -ne 1 ] || [ "$errors" -ne 1 ]; then
  echo "platform-test: write into the read-only bridge reported $reports times, expected once" >&2
  exit 1
fi

iverilog -g2012 -o "$out/clock_reset" -s clock_reset_tb tb/platform/clock_reset_tb.sv \
  tb/models/ecp5_models.sv rtl/platform/clock_reset.sv rtl/platform/soft_stretch.sv \
  rtl/lib/sync_bit.sv rtl/lib/sync_reset.sv rtl/lib/pulse_sync.sv
vvp -n "$out/clock_reset" > "$out/clock_reset.log"
tail -n 3 "$out/clock_reset.log"
grep -q '^PASS$' "$out/clock_reset.log"
