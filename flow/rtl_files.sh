#!/usr/bin/env bash
set -euo pipefail

top=${1:?usage: flow/rtl_files.sh TOP}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

mapfile -t owners < <(grep -lE "^\s*module\s+$top\b" -r rtl --include='*.sv' | grep -v '^rtl/stubs/' || true)
if [ "${#owners[@]}" -ne 1 ]; then
  echo "rtl_files: module $top found in ${#owners[@]} files: ${owners[*]}" >&2
  exit 1
fi
folder=$(dirname "${owners[0]}")

# Other folders are only library paths, so a unit under edit elsewhere cannot
# break this read. slang finds a module there by its file name.

{
  echo rtl/lib/ecp5_cells.sv
  find rtl -name '*_pkg.sv' | sort
  if [ "$folder" = rtl ]; then echo "${owners[0]}"; else find "$folder" -maxdepth 1 -name '*.sv' | sort; fi
  find rtl/lib -name '*.sv' ! -name ecp5_cells.sv | sort
} | awk '!seen[$0]++' | tr '\n' ' '

find rtl -mindepth 1 -type d | sort | sed 's/^/-y /' | tr '\n' ' '
echo
