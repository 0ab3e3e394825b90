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
gatesyn ref --top "$EQUIV_TOP" "${library_args[@]}" "${removed_args[@]}" --threads "$EQUIV_THREADS" \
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
EOF

# PROOF
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/run.log" 2>&1 || status=$?
grep 'Verdict' "$work/run.log" || tail -20 "$work/run.log"
echo "exit $status"
exit $status
