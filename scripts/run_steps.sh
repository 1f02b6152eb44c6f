#!/usr/bin/env bash
# Run named make targets and count them

set -uo pipefail

passed=0
failed=0
failed_names=()

# run each target, keep going after a failure
for target in "$@"; do
  echo "== step $target"
  start=$(date +%s)
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
    echo "== step $target passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failed_names+=("$target")
    echo "== step $target FAILED in $(( $(date +%s) - start )) s"
  fi
done

# summary line read by the CI runner
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failed_names[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
