#!/bin/sh
# Compile the bench with the simulator's two-state compiler and run it; with no arguments all twelve runs, else the runs named.
# RTL_FILES names another file list for the design (default rtl/files.f), TB_OUT another build folder.
set -e
RTL_FILES=${RTL_FILES:-}
cd "$(dirname "$0")/.."
rtl=${RTL_FILES:-rtl/files.f}
out=build/tb/verilator
[ -n "$RTL_FILES" ] && out=build/tb/verilator-$(basename $(dirname $RTL_FILES))
out=${TB_OUT:-$out}
runs=${*:-workload retx txqm repeat qmall order link errors stalls core_reset apb_reset registers}
mkdir -p $out

if ! tools/verilate.sh --binary --timing --assert -j 2 -Wno-fatal --timescale 1ns/1ps --top-module harq_tb \
    -Mdir $out/obj -o Vharq_tb -f $rtl rtl/models/*.sv rtl/models/*.v -f tb/files.f > $out/build.log 2>&1; then
  grep -E '%Error' $out/build.log | head -20
  echo "build failed, see $out/build.log"
  exit 1
fi

failed=0
total_start=$(date +%s.%N)
for run in $runs; do
  start=$(date +%s.%N)
  $out/obj/Vharq_tb +test=$run +period_ns=0.6896 > $out/$run.log 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' $out/$run.log | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $out/$run.log; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-11s %-4s %6.2f s  %s\n' $run $verdict $seconds "$(grep -E '^FIGURE' $out/$run.log | tr '\n' ' ')"
done
printf 'all runs   %6.2f s, %d failed (logs in %s)\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" $failed $out
[ $failed -eq 0 ]
