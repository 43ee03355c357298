#!/usr/bin/env bash
set -uo pipefail

logs=build/logs
mkdir -p "$logs"
passed=0
failed=0
failures=()
misses=()

# KNOWN MISSES
# A stage listed in flow/known_misses.txt ("stage: reason") may fail without
# failing the run, and is still counted and printed as failed. A listed stage
# that passes fails the run, so the list stays true.
declare -A listed
if [ -f flow/known_misses.txt ]; then
  while IFS= read -r line; do
    case "$line" in ''|'#'*) continue ;; esac
    listed["${line%%:*}"]="${line#*: }"
  done < flow/known_misses.txt
fi

for stage in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$stage" > "$logs/$stage.log" 2>&1; then
    passed=$((passed + 1))
    if [ -n "${listed[$stage]+set}" ]; then
      failures+=("$stage (listed as a known miss but passed)")
      echo "PASS $stage ($(( $(date +%s) - start )) s), listed as a known miss: update flow/known_misses.txt"
    else
      echo "PASS $stage ($(( $(date +%s) - start )) s)"
    fi
  else
    failed=$((failed + 1))
    if [ -n "${listed[$stage]+set}" ]; then
      misses+=("$stage")
      echo "MISS $stage ($(( $(date +%s) - start )) s), known miss: ${listed[$stage]}"
    else
      failures+=("$stage")
      echo "FAIL $stage ($(( $(date +%s) - start )) s)"
    fi
    tail -n 15 "$logs/$stage.log" | sed 's/^/    /'
  fi
done

[ "${#misses[@]}" -eq 0 ] || echo "known misses: ${misses[*]}"
[ "${#failures[@]}" -eq 0 ] || echo "unexpected results: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "${#failures[@]}" -eq 0 ]
