#!/bin/sh
# Lint the slice port in each slice's stages and run its bench; build products go to build/port, or to UNIT_OUT.
set -e
seeds=${*:-1 2 3 4}
cd "$(dirname "$0")/../.."
out=${UNIT_OUT:-build/port}
mkdir -p $out
common="rtl/harq_pkg.sv rtl/harq_clock_gate.sv rtl/models/ICGx1_ASAP7_75t_R.sv"

# West, middle and east request stages, their return stages and the middle write phase
for stages in "1 2 3 0 2 3 0" "1 1 2 1 1 2 0" "2 1 1 2 1 1 1" "3 2 1 3 2 0 1" "1 1 1 1 1 1 0"; do
  set -- $stages
  tools/verilate.sh --lint-only -Wall -Wno-UNUSEDPARAM -GWEST_STAGES=$1 -GMIDDLE_STAGES=$2 -GEAST_STAGES=$3 \
    -GWEST_RETURN_STAGES=$4 -GMIDDLE_RETURN_STAGES=$5 -GEAST_RETURN_STAGES=$6 -GMIDDLE_WRITE_PHASE=$7 \
    $common rtl/harq_slice_port.sv --top-module harq_slice_port
done

tools/verilate.sh --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module port_tb \
  -Mdir $out/obj $common rtl/harq_slice_port.sv tests/unit/port_tb.sv > $out/build.log

for seed in $seeds; do
  $out/obj/Vport_tb +seed=$seed > $out/seed$seed.log
  grep -E "^FIGURE|BENCH" $out/seed$seed.log | grep -v "^- " | tail -3
  [ "$(grep -v '^- ' $out/seed$seed.log | tail -1)" = "BENCH PASS" ]
done
