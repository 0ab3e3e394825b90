#!/bin/sh
# Run the top's smoke bench; build products go to build/top_smoke. tests/unit/top_lint.sh lints the top.
set -e
seeds=${*:-1 2}
cd "$(dirname "$0")/../.."
out=build/top_smoke
mkdir -p $out
cells="rtl/models/DFFASRHQNx1_ASAP7_75t_R.sv rtl/models/DFFHQNx1_ASAP7_75t_R.sv rtl/models/ICGx1_ASAP7_75t_R.sv rtl/models/fakeram_256x128.v rtl/models/fakeram_256x64.v"
sources=$(cat rtl/files.f)

tools/verilate.sh --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module top_smoke_tb \
  -Mdir $out/obj $cells $sources tests/unit/top_smoke_tb.sv > $out/build.log

for seed in $seeds; do
  $out/obj/Vtop_smoke_tb +seed=$seed | tee $out/seed$seed.log
  grep -q "BENCH PASS" $out/seed$seed.log
done
