#!/usr/bin/env bash
set -uo pipefail

unit=${1:?usage: tb/gate/run.sh idwt|video OUT}
out=${2:?usage: tb/gate/run.sh idwt|video OUT}
share=$(yosys-config --datdir)
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
mkdir -p "$out"
test -f "$share/ecp5/cells_sim.v" || { echo "FAIL no ECP5 cell models under $share/ecp5"; exit 1; }

case $unit in
  idwt)
    top=idwt53
    sources="rtl/idwt/idwt53.sv rtl/idwt/idwt_level.sv rtl/idwt/idwt_fifo.sv rtl/idwt/idwt_skid.sv rtl/idwt/line_ram.sv rtl/lib/reg_copy.sv"
    bench="$root/tb/idwt/idwt53_tb.cpp $root/model/codec/dwt.cpp"
    runs=("+verilator+seed+7") ;;
  video)
    top=video_pair
    sources="rtl/lib/sync_bit.sv rtl/lib/pulse_sync.sv rtl/lib/handshake_sync.sv rtl/lib/block_ram.sv"
    sources+=" rtl/lib/async_fifo.sv rtl/idwt/idwt_fifo.sv rtl/idwt/idwt_skid.sv rtl/video/frame_seq.sv"
    sources+=" rtl/video/video_out.sv tb/video/video_pair.sv"
    bench="$root/tb/video/video_tb.cpp"
    runs=("+verilator+seed+7 noreset" "+verilator+seed+9" "+verilator+seed+11 wide") ;;
  *) echo "FAIL unknown unit $unit"; exit 1 ;;
esac

# NETLIST
# The mapping steps and options are those of flow/synth.sh.
options=$(grep -o 'synth_ecp5 [^;]*-run :map_gates' flow/synth.sh | head -n 1 | sed 's/^synth_ecp5 //; s/-top [^ ]* //; s/-run :map_gates//')
test -n "$options" || { echo "FAIL no synth_ecp5 options found in flow/synth.sh"; exit 1; }
yosys -q -l "$out/synth.log" -p "read_slang --best-effort-hierarchy --empty-blackboxes --top $top rtl/lib/ecp5_cells.sv $sources; \
  hierarchy -top $top; \
  synth_ecp5 $options -top $top -run :map_gates; \
  techmap -map +/techmap.v t:\$alu r:Y_WIDTH<=10 %i; opt -fast; \
  synth_ecp5 $options -top $top -run map_gates:; \
  flatten; opt_clean; \
  write_verilog -noattr $out/netlist.v; tee -q -o $out/utilisation.txt stat" > /dev/null 2>&1 ||
  { echo "FAIL synthesis of $top, see $out/synth.log"; exit 1; }
python3 tb/unit/gate/fit_dp16kd.py "$out/netlist.v" tb/unit/gate/dp16kd_gate.sv "$out/${top}_gate.v" || exit 1

# BENCH
verilator --cc --exe --build -O2 -j 1 --top-module $top -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -Wno-MODDUP -I"$share/ecp5" -Mdir "$out/obj" -CFLAGS "-O2 -std=c++17 -I$root/model" \
  tb/unit/gate/dp16kd_gate.sv "$share/ecp5/cells_sim.v" "$out/${top}_gate.v" $bench > "$out/verilate.log" 2>&1 ||
  { tail -20 "$out/verilate.log"; echo "FAIL gate-level build of $top"; exit 1; }
grep -q '__DOT__latch_b' "$out"/obj/V${top}___024root.h ||
  { echo "FAIL the netlist does not use the bench's DP16KD"; exit 1; }

# RUNS
status=0
for arguments in "${runs[@]}"; do
  # shellcheck disable=SC2086
  "$out/obj/V$top" +verilator+rand+reset+2 $arguments || status=1
done
exit "$status"
