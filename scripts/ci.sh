#!/bin/bash
# Runs every landing check and ends with a pass/fail count.
set -u
cd "$(dirname "$0")/.."
log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

# Each step writes its log and a verdict file, so that the two groups below can run side by side.
# A failing step whose name is a row of signoff/pending is a listed miss; a listed step that
# passes fails, because its row must then be removed.
listed() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
  local name=$1
  shift
  local started=$SECONDS
  local verdict
  if "$@" > "$log_dir/$name.log" 2>&1; then
    if listed "$name"; then
      verdict="FAIL $name ($((SECONDS - started)) s): passes, but signoff/pending still lists it"
    else
      verdict="PASS $name ($((SECONDS - started)) s)"
    fi
  elif listed "$name"; then
    verdict="LISTED $name ($((SECONDS - started)) s): $(grep "^$name[[:space:]]" signoff/pending | sed "s/^$name[[:space:]]*//")"
  else
    verdict="FAIL $name ($((SECONDS - started)) s)"
  fi
  echo "$verdict" | tee "$log_dir/$name.verdict"
  case $verdict in
    PASS*) ;;
    *) tail -25 "$log_dir/$name.log" | sed 's/^/  | /' ;;
  esac
}

# FUNCTION
# The reference model, the cases and sign-off's lock, design, bench, coverage and mutation
# checks at both levels, then the unit benches.
function_checks() {
  step reference make test-ref
  step cases make check-cases
  step link_proof make link-proof
  step function_slice make signoff-function LEVEL=harq_slice
  step function_top make signoff-function LEVEL=harq_top
  step lint_top sh tests/unit/top_lint.sh
  for unit in slice desc rx rx_power tx link apb port top_smoke; do
    step unit_$unit sh tests/unit/${unit}_run.sh
  done
}

# CHECKS OF A PLACED LEVEL
# The early sign-off, scan shift and X checks read a level's placed database or netlist, so
# they run beside the level's later stages.
slice_gate_checks() {
  step early_slice make signoff-early LEVEL=harq_slice
  step scan_shift_slice make slice-scan-shift
  step scan_shift_case_slice make slice-scan-shift-case
  step xcheck_slice make slice-xcheck
  step xcheck_case_slice make slice-xcheck-case
}

top_gate_checks() {
  step early_top make signoff-early LEVEL=harq_top
  step scan_shift_top make top-scan-shift
  step scan_shift_case_top make top-scan-shift-case
  step xcheck_top make top-xcheck
  step xcheck_case_top make top-xcheck-case
}

# FLOW AT FULL SIZE
# The slice to its routed database, then the top on the slice's routed abstract. A stage is
# built once, before any step that reads it starts beside another. Revision B's layouts are
# left to the whole sign-off run; only its floorplan check's cases run here.
flow_checks() {
  step flow_slice make slice-place
  step floorplan_slice make slice-check-floorplan
  step floorplan_check_case make check-floorplan-case
  step floorplan_revb_case make check-floorplan-revb-case
  slice_gate_checks > "$log_dir/slice_gate.out" 2>&1 &
  local slice_gate_pid=$!
  step route_slice make slice-final
  step slack_slice make slice-check-slack
  step slice_utilization make slice-check-final
  step slack_check_case make check-slack-case
  step flat_timing_case make flat-timing-case
  step equiv_slice make slice-equiv
  step flow_top make top-place
  top_gate_checks > "$log_dir/top_gate.out" 2>&1 &
  local top_gate_pid=$!
  step floorplan_top make top-check-floorplan
  step grt_top make top-grt
  step route_top make top-final
  step slack_top make top-check-slack
  step equiv_top make top-equiv
  wait $slice_gate_pid $top_gate_pid
  cat "$log_dir/slice_gate.out" "$log_dir/top_gate.out"
}

function_checks > "$log_dir/function.out" 2>&1 &
function_pid=$!
flow_checks > "$log_dir/flow.out" 2>&1 &
flow_pid=$!
wait $function_pid $flow_pid
cat "$log_dir/function.out" "$log_dir/flow.out"

passed=$(cat "$log_dir"/*.verdict | grep -c '^PASS')
listed_count=$(cat "$log_dir"/*.verdict | grep -c '^LISTED')
failed=$(cat "$log_dir"/*.verdict | grep -c '^FAIL')
echo
if [ "$failed" -gt 0 ]; then
  echo "failed: $(grep -l '^FAIL' "$log_dir"/*.verdict | xargs -n1 basename | sed 's/\.verdict//' | tr '\n' ' ')"
fi
echo "ci: $passed passed, $listed_count listed in signoff/pending, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
