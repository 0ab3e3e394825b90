#!/bin/sh
# Lint the APB registers and run their bench; build products go to build/apb, or to UNIT_OUT.
set -e
seeds=${*:-1 2}
cd "$(dirname "$0")/../.."
out=${UNIT_OUT:-build/apb}
mkdir -p $out
cells="rtl/models/DFFASRHQNx1_ASAP7_75t_R.sv rtl/models/DFFHQNx1_ASAP7_75t_R.sv rtl/models/ICGx1_ASAP7_75t_R.sv"
units="rtl/harq_pkg.sv rtl/harq_sync.sv rtl/harq_reset_sync.sv rtl/harq_clock_gate.sv rtl/harq_apb.sv"

tools/verilate.sh --lint-only -Wall -Wno-UNUSEDPARAM $cells $units --top-module harq_apb

tools/verilate.sh --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module apb_tb \
  -Mdir $out/obj $cells $units tests/unit/apb_tb.sv > $out/build.log

# The slow core clock makes the crossing's return to idle visible to the bench.
for seed in $seeds; do
  for clock in 0.6896 23; do
    $out/obj/Vapb_tb +seed=$seed +clk_ns=$clock | tee $out/seed$seed-clk$clock.log
    grep -q "BENCH PASS" $out/seed$seed-clk$clock.log
  done
done
