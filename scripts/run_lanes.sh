#!/usr/bin/env bash
# Run lanes of make targets side by side

# Each argument is one lane, a list of targets that run in order as scripts/run_steps.sh runs them. The lanes
# run at once, each with its log in build/ci, and every log is printed when all have ended.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

lane=0
pids=()
for targets in "$@"; do
  lane=$((lane + 1))
  echo "== lane $lane: $targets"
  # shellcheck disable=SC2086
  scripts/run_steps.sh $targets > build/ci/lane_$lane.log 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# print the lanes and add up their steps
passed=0
failed=0
for ((index = 1; index <= lane; index++)); do
  echo "== lane $index log"
  cat build/ci/lane_$index.log
  summary=$(grep -E '^ci: [0-9]+ passed, [0-9]+ failed$' build/ci/lane_$index.log | tail -1)
  if [ -z "$summary" ]; then
    echo "== lane $index ended without a summary"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$summary" | awk '{print $2}')))
  failed=$((failed + $(echo "$summary" | awk '{print $4}')))
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
