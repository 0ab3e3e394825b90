#!/bin/bash
# Runs every landing check in order and ends with a pass/fail count.
set -u
cd "$(dirname "$0")/.."
log_dir=build/ci
mkdir -p "$log_dir"

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - started)) s)"
    tail -25 "$log_dir/$name.log" | sed 's/^/  | /'
  fi
}

# REFERENCE MODEL AND CASES
step reference make test-ref
step cases make check-cases

# FUNCTION AT BOTH LEVELS
step function_slice make signoff-function LEVEL=harq_slice
step function_top make signoff-function LEVEL=harq_top

# FLOW AT FULL SIZE
step flow_slice make slice-place
step floorplan_slice make slice-check-floorplan
step floorplan_check_case make check-floorplan-case
step early_slice make signoff-early LEVEL=harq_slice
step flow_top make top-place
step floorplan_top make top-check-floorplan
step early_top make signoff-early LEVEL=harq_top

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
