#!/usr/bin/env bash
set -uo pipefail

logs=build/logs
mkdir -p "$logs"
passed=0
failed=0
failures=()

for stage in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$stage" > "$logs/$stage.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $stage ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$stage")
    echo "FAIL $stage ($(( $(date +%s) - start )) s), last lines of $logs/$stage.log:"
    tail -n 15 "$logs/$stage.log" | sed 's/^/    /'
  fi
done

[ "$failed" -eq 0 ] || echo "failed stages: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
