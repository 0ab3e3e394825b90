#!/bin/sh
# Builds and runs the descriptor unit's bench in build/desc/unit, or in UNIT_OUT.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_OUT:-$root/build/desc/unit}
mkdir -p "$out"
cd "$root"
tools/verilate.sh --binary --timing --assert -j 2 -Wno-fatal --top-module desc_tb --Mdir "$out" -o desc_tb \
  rtl/harq_pkg.sv rtl/harq_clock_gate.sv rtl/models/ICGx1_ASAP7_75t_R.sv rtl/models/fakeram_256x64.v rtl/harq_sram_256x64.sv rtl/harq_context.sv \
  rtl/harq_desc_order.sv rtl/harq_desc_calc.sv rtl/harq_desc.sv tests/unit/desc_tb.sv > "$out/build.log"
"$out/desc_tb" "$@" | tee "$out/run.log"
grep -v "^- " "$out/run.log" | tail -1 | grep -q "^BENCH PASS"
