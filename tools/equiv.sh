#!/bin/bash
# Proves a level's netlist equal to its RTL with eqcheck; only exit 0 passes.
set -eu

# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs
# in the real folder with its inputs one folder below.
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/run.log"
mkdir -p "$work/in"

# REFERENCE
library_args=()
for library in $EQUIV_CELL_LIBS $EQUIV_MACRO_LIBS; do
  library_args+=(--lib "$library")
done
removed_args=()
for port in $EQUIV_REMOVED_PORTS; do
  removed_args+=(--remove-port "$port")
done
box_args=()
for module in ${EQUIV_BLACKBOXES:-}; do
  box_args+=(--blackbox "$module")
done
gatesyn ref --top "$EQUIV_TOP" "${library_args[@]}" "${removed_args[@]}" "${box_args[@]}" --threads "$EQUIV_THREADS" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQUIV_RTL
if grep -q '^stop' "$work/in/findings.txt"; then
  grep '^stop' "$work/in/findings.txt"
  exit 4
fi

# An x of the RTL, such as a read past the end of a queue, may take any value in the netlist.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
  echo "golden_x: dont_care, for these findings of the reference:"
  grep -E '^(x|undriven|full_case|parallel_case|warning) ' "$work/in/findings.txt" | sed 's/^/  /'
fi

# NETLIST
cp "$EQUIV_NETLIST" "$work/in/net.v"

# JOB
quoted() {
  local list=""
  for word in "$@"; do list="$list${list:+, }'$word'"; done
  echo "[$list]"
}
constants=""
for pair in $EQUIV_CONSTANTS; do
  constants="$constants${constants:+, }${pair%%=*}: ${pair#*=}"
done

# With several clocks the guard against new pulses and crossings can't run, so it is off and
# the log says so. Crossings are left to the sign-off's own check.
extra_keys=""
set -- $EQUIV_CLOCKS
if [ $# -gt 1 ]; then
  echo "control_rule: off, for the clocks $EQUIV_CLOCKS"
  extra_keys="control_rule: off"
fi

# Keys that the hints ask for, such as clock_gates: as_enables after inferred clock gating.
hints_file=$(realpath "$EQUIV_STAGES")/hints.lec
if [ ! -f "$hints_file" ]; then
  echo "no hints in $EQUIV_STAGES"
  exit 4
fi
newline=$'\n'
while read -r key; do
  echo "$key, as the hints ask"
  extra_keys="$extra_keys${extra_keys:+$newline}$key"
done < <(sed -n 's/^# the job needs //p' "$hints_file")

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: $(quoted $EQUIV_CELL_LIBS $EQUIV_MACRO_LIBS)
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $(quoted $EQUIV_CLOCKS)
constants: {$constants}
hints: ['$(realpath "$EQUIV_STAGES")']
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: report.json
log_file: eqcheck.log
$extra_keys
EOF

# PROOF
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/run.log" 2>&1 || status=$?
grep 'Verdict' "$work/run.log" || tail -20 "$work/run.log"
echo "exit $status"
exit $status
