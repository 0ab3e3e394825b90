#!/bin/sh
# Receive-path unit benches: vectors, then each case in the simulator.
set -e
cd "$(dirname "$0")/../.."
out=${UNIT_OUT:-${1:-build/rx2/unit}}
mkdir -p $out
python3 tests/unit/rx_vectors.py --out $out > $out/cases.txt
cases=$(sed -n 1p $out/cases.txt)
deliver_cases=$(sed -n 2p $out/cases.txt)
rtl="rtl/harq_pkg.sv rtl/harq_clock_gate.sv rtl/models/ICGx1_ASAP7_75t_R.sv rtl/harq_rx_skid.sv rtl/harq_rx_rotate.sv rtl/harq_rx_queue.sv rtl/harq_rx_dematch.sv"
tools/verilate.sh --binary --timing -j 2 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style --top-module rx_dematch_tb \
  -Mdir $out/dematch_obj -o rx_dematch_tb $rtl tests/unit/rx_dematch_tb.sv > $out/dematch_build.log 2>&1
status=0
for c in $cases; do
  $out/dematch_obj/rx_dematch_tb +case=$out/$c > $out/dematch_$c.log 2>&1 || true
  grep -E "^(PASS|FAIL|RATE|REQUESTS)" $out/dematch_$c.log | head -12
  grep -q "^PASS" $out/dematch_$c.log || status=1
done
rtl="rtl/harq_pkg.sv rtl/harq_clock_gate.sv rtl/models/ICGx1_ASAP7_75t_R.sv rtl/harq_rx_deliver.sv"
tools/verilate.sh --binary --timing -j 2 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style --assert --top-module rx_deliver_tb \
  -Mdir $out/deliver_obj -o rx_deliver_tb $rtl tests/unit/rx_deliver_tb.sv > $out/deliver_build.log 2>&1
for c in $deliver_cases; do
  $out/deliver_obj/rx_deliver_tb +case=$out/$c > $out/deliver_$c.log 2>&1 || true
  grep -E "^(PASS|FAIL|RATE)" $out/deliver_$c.log | head -12
  grep -q "^PASS" $out/deliver_$c.log || status=1
done
exit $status
