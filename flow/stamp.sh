#!/usr/bin/env bash
set -euo pipefail

name=${1:?usage: flow/stamp.sh NAME COMMAND FILE...}
command=${2:?usage: flow/stamp.sh NAME COMMAND FILE...}
shift 2
stamps=build/stamps
mkdir -p "$stamps"

hash=$({
  printf '%s\n' "$command"
  for tool in yosys nextpnr-ecp5 verilator iverilog; do
    command -v "$tool" >/dev/null && "$tool" -V 2>/dev/null | head -n 1 || true
  done
  for file in "$@"; do
    printf '%s\n' "$file"
    cat "$file"
  done
} | sha256sum | cut -d ' ' -f 1)

# Content, command and tool versions decide, never file dates.
if [ -f "$stamps/$name" ] && [ "$(cat "$stamps/$name")" = "$hash" ]; then
  echo "$name: inputs unchanged since the last pass"
  exit 0
fi

rm -f "$stamps/$name"
bash -euo pipefail -c "$command"
echo "$hash" > "$stamps/$name"
