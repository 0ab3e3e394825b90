#!/bin/sh
# Lint the link engine and slice port, and run the link bench; build products go to build/link, or to UNIT_OUT.
set -e
seeds=${*:-1 2 3 4}
cd "$(dirname "$0")/../.."
out=${UNIT_OUT:-build/link}
mkdir -p $out
common="rtl/harq_pkg.sv rtl/harq_clock_gate.sv rtl/models/ICGx1_ASAP7_75t_R.sv"
units="rtl/harq_slice_port.sv rtl/harq_link.sv"

tools/verilate.sh --lint-only -Wall -Wno-UNUSEDPARAM tests/unit/link_lint.vlt $common rtl/harq_link.sv --top-module harq_link
for stages in "1 1 1" "2 3 1" "1 2 3"; do
  set -- $stages
  tools/verilate.sh --lint-only -Wall -Wno-UNUSEDPARAM -GWEST_STAGES=$1 -GMIDDLE_STAGES=$2 -GEAST_STAGES=$3 \
    $common rtl/harq_slice_port.sv --top-module harq_slice_port
done

tools/verilate.sh --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module link_tb \
  -Mdir $out/obj $common $units tests/unit/link_tb.sv > $out/build.log

for seed in $seeds; do
  $out/obj/Vlink_tb +seed=$seed | tee $out/seed$seed.log
  grep -q "BENCH PASS" $out/seed$seed.log
done
