#!/bin/sh
# Lints the slice and builds and runs its unit bench in build/slice/unit.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/slice/unit
mkdir -p "$out"
cd "$root"
tools/verilate.sh --lint-only -Wall tests/unit/slice_lint.vlt -f tests/unit/slice_files.f --top-module harq_slice \
  > "$out/lint.log" 2>&1
tools/verilate.sh --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module slice_tb \
  --Mdir "$out" -o slice_tb -f tests/unit/slice_files.f tests/unit/slice_tb.sv > "$out/build.log"
"$out/slice_tb" "$@" | tee "$out/run.log"
grep -v '^- ' "$out/run.log" | tail -1 | grep -q "^BENCH PASS"
