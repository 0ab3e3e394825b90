#!/bin/sh
# Run the top-level bench in poppy; with no arguments every run, else the runs named.
set -e
cd "$(dirname "$0")/.."
out=build/tb/poppy
runs=${*:-workload retx txqm repeat qmall order link errors stalls core_reset apb_reset registers}
mkdir -p $out/cache

failed=0
for run in $runs; do
  start=$(date +%s.%N)
  poppy sim -f rtl/files.f rtl/models/*.sv rtl/models/*.v -f tb/files.f --top harq_tb --timescale 1ns/1ps \
    --threads 1 --build-threads 2 --cache $out/cache +test=$run +period_ns=0.6896 > $out/$run.log 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # poppy prints its summary of repeated warnings after the bench's last line
  last=$(grep -v -e '^- ' -e '^poppy: ' $out/$run.log | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $out/$run.log; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-11s %-4s %7.2f s\n' $run $verdict $seconds
done
echo "$failed failed (logs in $out)"
[ $failed -eq 0 ]
