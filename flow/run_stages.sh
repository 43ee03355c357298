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

# ORDER
# Without --after the stages run one at a time in the order given. With
# --after "STAGE:FIRST,SECOND ..." they run side by side, and a stage starts
# only once the named stages have ended, because it reads what they build.
# It runs whatever their result, so every stage reports its own. Stages start
# in the order given as places free up.
declare -A after
jobs=1
if [ "${1:-}" = --after ]; then
  for rule in ${2:-}; do
    after["${rule%%:*}"]="${rule#*:}"
  done
  shift 2

  # Most stages run two or three threads of their own, so half as many
  # stages as cores run side by side, and never more than four.
  jobs=${STAGE_JOBS:-$(( $(nproc) / 2 ))}
  [ "$jobs" -ge 1 ] || jobs=1
  [ "$jobs" -le 4 ] || jobs=4
fi
echo "stages: $# stages, up to $jobs side by side"

# RESULTS
finish() {
  local stage=$1 status=$2
  local seconds=$(( $(date +%s) - started[$stage] ))
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    if [ -n "${listed[$stage]+set}" ]; then
      failures+=("$stage (listed as a known miss but passed)")
      echo "PASS $stage ($seconds s), listed as a known miss: update flow/known_misses.txt"
    else
      echo "PASS $stage ($seconds s)"
    fi
  else
    failed=$((failed + 1))
    if [ -n "${listed[$stage]+set}" ]; then
      misses+=("$stage")
      echo "MISS $stage ($seconds s), known miss: ${listed[$stage]}"
    else
      failures+=("$stage")
      echo "FAIL $stage ($seconds s)"
    fi
    tail -n 15 "$logs/$stage.log" | sed 's/^/    /'
  fi
}

ready() {
  local first
  local rule=${after[$1]:-}
  for first in ${rule//,/ }; do
    case "${state[$first]:-ended}" in ended) ;; *) return 1 ;; esac
  done
}

# SCHEDULE
declare -A state started stage_of
for stage in "$@"; do
  state[$stage]=waiting
done
running=0
while true; do
  for stage in "$@"; do
    [ "$running" -lt "$jobs" ] || break
    [ "${state[$stage]}" = waiting ] && ready "$stage" || continue
    state[$stage]=running
    started[$stage]=$(date +%s)
    make --no-print-directory "$stage" > "$logs/$stage.log" 2>&1 &
    stage_of[$!]=$stage
    running=$((running + 1))
  done
  [ "$running" -gt 0 ] || break

  wait -n -p ended_pid
  status=$?
  stage=${stage_of[$ended_pid]}
  state[$stage]=ended
  running=$((running - 1))
  finish "$stage" "$status"
done

# A stage that waits for one that never ends is a fault of the order.
for stage in "$@"; do
  if [ "${state[$stage]}" = waiting ]; then
    started[$stage]=$(date +%s)
    echo "--after waits on a cycle or on itself" > "$logs/$stage.log"
    finish "$stage" 1
  fi
done

[ "${#misses[@]}" -eq 0 ] || echo "known misses: ${misses[*]}"
[ "${#failures[@]}" -eq 0 ] || echo "unexpected results: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "${#failures[@]}" -eq 0 ]
