#!/bin/sh
# Power-ups of the rate dematcher from random register contents, one a seed; with no
# arguments seeds 1 to 300. Build products go to build/rx_power, or to UNIT_OUT.
set -e
cd "$(dirname "$0")/../.."
out=${UNIT_OUT:-build/rx_power}
seeds=${*:-$(seq 1 300)}
mkdir -p $out
rtl="rtl/harq_pkg.sv rtl/harq_clock_gate.sv rtl/models/ICGx1_ASAP7_75t_R.sv rtl/harq_rx_skid.sv rtl/harq_rx_rotate.sv rtl/harq_rx_queue.sv rtl/harq_rx_dematch.sv"
tools/verilate.sh --binary --timing --assert --x-initial unique -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module rx_power_tb -Mdir $out/obj -o rx_power_tb $rtl tests/unit/rx_power_tb.sv > $out/build.log 2>&1

passed=0
failed=0
for seed in $seeds; do
  if $out/obj/rx_power_tb +verilator+rand+reset+2 +verilator+seed+$seed > $out/seed$seed.log 2>&1 &&
     grep -q "^PASS" $out/seed$seed.log; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "seed $seed: $(grep -m1 -E 'Assertion|FAIL|Error' $out/seed$seed.log)"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
