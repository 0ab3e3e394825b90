#!/bin/sh
# Lint and run the transmit unit benches; build products go to build/tx.
set -e
cd "$(dirname "$0")/../.."
out=build/tx
mkdir -p $out
common="rtl/harq_pkg.sv rtl/harq_clock_gate.sv rtl/models/ICGx1_ASAP7_75t_R.sv"
match="rtl/harq_tx_pkg.sv rtl/harq_tx_queue.sv rtl/harq_tx_cursor.sv rtl/harq_tx_divide.sv rtl/harq_tx_pool.sv rtl/harq_tx_row.sv rtl/harq_tx_interleave.sv rtl/harq_tx_match.sv"

tools/verilate.sh --lint-only -Wall -Wno-UNUSEDPARAM $common rtl/harq_tx_write.sv --top-module harq_tx_write
tools/verilate.sh --lint-only -Wall -Wno-UNUSEDPARAM $common $match --top-module harq_tx_match

tools/verilate.sh --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module tx_write_tb \
  -Mdir $out/write_obj $common rtl/harq_tx_write.sv tests/unit/tx_write_tb.sv > $out/write_build.log
tools/verilate.sh --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module tx_match_tb \
  -Mdir $out/match_obj $common $match tests/unit/tx_match_tb.sv > $out/match_build.log

seed=${1:-1}
$out/write_obj/Vtx_write_tb +verilator+seed+$seed | tee $out/write.log
$out/match_obj/Vtx_match_tb +verilator+seed+$seed | tee $out/match.log
grep -q "BENCH PASS" $out/write.log
grep -q "BENCH PASS" $out/match.log
