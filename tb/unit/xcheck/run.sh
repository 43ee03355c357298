#!/usr/bin/env bash
set -uo pipefail

out=${1:?usage: tb/unit/xcheck/run.sh OUT}
mkdir -p "$out"
command -v iverilog >/dev/null || { echo "FAIL xcheck: iverilog not found"; exit 1; }
misses=tb/unit/known_misses.txt
# The whole top level has its own four-state bench, tb/top/xcheck.sh.
units="clock_reset sram_ctrl sram_io mem_bridge video_io video_out frame_seq rgmii_tx_io tx_status
       reg_bus spi_slave mdio_master stat_mirror rgmii_rx_io rx_port path_merge j2k_parser cb_dispatch t1_decoder
       idwt53 config_sync event_sync event_log_merge"
failures=()

# One unit: port list from yosys, harness, Icarus compile and run.
check() {
  local unit=$1 plant=${2:-} name=$1
  [ -n "$plant" ] && name=$unit-planted
  local synth_files files
  synth_files=$(flow/rtl_files.sh "$unit")
  files=$(echo "$synth_files" | sed 's|rtl/lib/ecp5_cells.sv||')
  case $unit in
    t1_*) ;;
    *) files=$(echo "$files" | sed 's|rtl/t1/t1_pkg.sv||') ;;
  esac
  yosys -q -l "$out/$name.yosys.log" -p "read_slang --top $unit $synth_files; write_json $out/$unit.json" \
    > /dev/null 2>&1 || { echo "FAIL xcheck $name: yosys could not read the unit"; return 1; }
  python3 tb/unit/xcheck/make_harness.py "$out/$unit.json" "$unit" "$out/xcheck_$name.sv" ${plant:+--plant "$plant"} \
    --sources $(printf '%s\n' $files | grep '\.sv$') > "$out/$name.harness.log" 2>&1 ||
    { echo "FAIL xcheck $name: harness, $(tail -n 1 "$out/$name.harness.log")"; return 1; }
  if ! iverilog -g2012 -Y .sv -DRANDOM_INPUTS -o "$out/$name.vvp" -s "xcheck_$unit" "$out/xcheck_$name.sv" tb/models/ecp5_models.sv \
       $files > "$out/$name.compile.log" 2>&1; then
    echo "FAIL xcheck $name: Icarus compile, $(grep -m 1 -E 'error|sorry' "$out/$name.compile.log")"
    return 1
  fi
  timeout 600 vvp -n "$out/$name.vvp" > "$out/$name.run.log" 2>&1
  local result
  result=$(grep -m 1 -E "^(PASS|FAIL) xcheck $unit" "$out/$name.run.log")
  [ -n "$result" ] || { echo "FAIL xcheck $name: no result line"; return 1; }
  echo "${plant:+planted: }$result; $(grep -m 1 "unknown values on data" "$out/$name.run.log" | sed 's/^xcheck [a-z0-9_]*: //')"
  [[ $result == PASS* ]] && return 0
  [[ $result == FAIL* ]] && return 3
  return 1
}

for unit in $units; do
  check "$unit" || failures+=("xcheck $unit")
done

# The planted unknown on vid_de must be caught.
check video_io vid_de
if [ $? -eq 3 ]; then
  echo "CAUGHT planted unknown on video_io.vid_de"
else
  echo "FAIL xcheck planted unknown on video_io.vid_de was not caught"
  failures+=("xcheck planted")
fi

# Exactly the listed misses may fail.
status=0
for failure in "${failures[@]}"; do
  if grep -qxF "$failure" <(sed 's/ *#.*//' "$misses"); then
    echo "KNOWN MISS $failure"
  else
    echo "UNEXPECTED $failure"
    status=1
  fi
done
while read -r listed; do
  [[ $listed == xcheck* ]] || continue
  printf '%s\n' "${failures[@]}" | grep -qxF "$listed" || { echo "LISTED BUT PASSED $listed"; status=1; }
done < <(sed 's/ *#.*//' "$misses")
echo "xcheck: ${#failures[@]} failed of $(echo $units | wc -w) units"
exit $status
