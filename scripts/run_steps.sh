#!/usr/bin/env bash
# Runs make targets, logs each under build/ci/ (or STEP_LOG_DIR), and prints a count.
# Steps after a "--" start a new lane of steps, which runs beside the others;
# within a lane the steps run in order, and each runs even when an earlier one failed.
set -u
log_dir=${STEP_LOG_DIR:-build/ci}
mkdir -p "$log_dir"

run_lane() {
  local lane=$1
  shift
  for step in "$@"; do
    local start
    start=$(date +%s)
    local result=FAIL
    if make --no-print-directory "$step" >"$log_dir/$step.log" 2>&1; then
      result=PASS
    fi
    echo "$step $result $(( $(date +%s) - start ))" >> "$log_dir/lane$lane.results"
    echo "=== $step $result in $(( $(date +%s) - start )) s"
  done
}

# LANES OF STEPS
lanes=()
current=()
for argument in "$@"; do
  if [ "$argument" = "--" ]; then
    lanes+=("${current[*]}")
    current=()
  else
    current+=("$argument")
  fi
done
lanes+=("${current[*]}")

rm -f "$log_dir"/lane*.results
pids=()
for index in "${!lanes[@]}"; do
  # shellcheck disable=SC2086
  run_lane "$index" ${lanes[$index]} &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# SUMMARY
passed=0
failed=0
failed_steps=()
for index in "${!lanes[@]}"; do
  for step in ${lanes[$index]}; do
    echo "=== $step"
    line=$(grep "^$step " "$log_dir/lane$index.results" || true)
    if [ -z "$line" ]; then
      result=FAIL
      echo "no result recorded"
    else
      result=$(echo "$line" | cut -d' ' -f2)
      echo "=== $step $result in $(echo "$line" | cut -d' ' -f3) s"
    fi
    tail -n 15 "$log_dir/$step.log" 2>/dev/null
    if [ "$result" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failed_steps+=("$step")
    fi
  done
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
