#!/usr/bin/env bash
# Runs make targets in order, logs each under build/ci/, and prints a count.
set -u
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=()

for step in "$@"; do
  start=$(date +%s)
  echo "=== $step"
  if make --no-print-directory "$step" >"$log_dir/$step.log" 2>&1; then
    passed=$((passed + 1))
    result=PASS
  else
    failed=$((failed + 1))
    failed_steps+=("$step")
    result=FAIL
  fi
  echo "=== $step $result in $(( $(date +%s) - start )) s"
  tail -n 15 "$log_dir/$step.log"
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
