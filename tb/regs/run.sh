#!/usr/bin/env bash
set -euo pipefail

out=${1:?usage: tb/regs/run.sh OUT_DIR}
mkdir -p "$out"
command -v verilator >/dev/null || { echo "regs-test: verilator not found" >&2; exit 1; }

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --Mdir "$out/obj" --top-module reg_bus_tb -o reg_bus_tb \
  tb/regs/reg_bus_tb.sv rtl/regs/reg_bus.sv rtl/regs/spi_slave.sv rtl/regs/mdio_master.sv \
  rtl/regs/stat_mirror.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log" >&2; exit 1; }
"$out/obj/reg_bus_tb" > "$out/reg_bus.log" 2>&1 || true
tail -n 3 "$out/reg_bus.log"
grep -q '^PASS$' "$out/reg_bus.log"
