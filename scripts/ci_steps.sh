#!/usr/bin/env bash
# Runs the CI steps in order and prints one summary line.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

run_step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

run_step model make model-test
run_step bench make bench
run_step rotation-assertion-bad-input make bench-assert-bad
run_step read-sample-bad-input make bench-read-bad
run_step wrap make check-wrap
run_step wrap-bad-input make check-wrap-bad
run_step divider-equiv make equiv-divider
run_step divider-equiv-bad-input make equiv-divider-bad
run_step mutants make mutants
run_step coverage make coverage
run_step global-place make global-place
run_step early make early
run_step floorplan make check-floorplan
run_step floorplan-bad-input make check-floorplan-bad

for name in "${failures[@]}"; do
  echo "failed step: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
