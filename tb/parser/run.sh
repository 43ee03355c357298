#!/bin/bash
set -euo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
out=$repo/build/parser
name=$1
shift
mkdir -p "$out"
python3 "$repo/tb/parser/make_stream.py" --out "$out/$name" "$@"
tiles=$(grep -c '^tile ' "$out/$name.expect")
if [ ! -x "$out/tb/Vparser_tb" ] || [ "$repo/rtl/parser/ring_prefetch.sv" -nt "$out/tb/Vparser_tb" ] \
   || [ "$repo/rtl/parser/j2k_parser.sv" -nt "$out/tb/Vparser_tb" ] \
   || [ "$repo/rtl/dispatch/cb_dispatch.sv" -nt "$out/tb/Vparser_tb" ] \
   || [ "$repo/tb/parser/parser_tb.sv" -nt "$out/tb/Vparser_tb" ]; then
  verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module parser_tb \
    -Mdir "$out/tb" -o Vparser_tb \
    "$repo/rtl/parser/ring_prefetch.sv" "$repo/rtl/parser/j2k_parser.sv" \
    "$repo/rtl/dispatch/cb_dispatch.sv" "$repo/tb/parser/parser_tb.sv" > "$out/tb_build.log" 2>&1 \
    || { tail -30 "$out/tb_build.log"; exit 1; }
fi
"$out/tb/Vparser_tb" +prefix="$out/$name" +tiles="$tiles" +seed=${SEED:-1} ${PLUSARGS:-} | tee "$out/$name.sim"
grep -q ' 0 bench errors' "$out/$name.sim"
if [ "${NOCHECK:-0}" = 0 ]; then
  python3 "$repo/tb/parser/check_log.py" "$out/$name"
fi
# the model comparison is skipped only on request
if [ "${NOMODEL:-0}" = 0 ]; then
  if [ ! -x "$out/model_tiles" ] || [ "$repo/tb/parser/model_tiles.cpp" -nt "$out/model_tiles" ] \
     || [ "$repo/build/model/libj2kcodec.a" -nt "$out/model_tiles" ]; then
    g++ -std=c++17 -O2 -Wall -I "$repo/model" -o "$out/model_tiles" \
      "$repo/tb/parser/model_tiles.cpp" "$repo/build/model/libj2kcodec.a"
  fi
  python3 "$repo/tb/parser/compare_model.py" "$out/$name" "$out/model_tiles"
fi
