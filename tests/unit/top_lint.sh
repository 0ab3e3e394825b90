#!/bin/sh
# Lint the whole top with every warning on.
set -e
cd "$(dirname "$0")/../.."
cells="rtl/models/DFFASRHQNx1_ASAP7_75t_R.sv rtl/models/DFFHQNx1_ASAP7_75t_R.sv rtl/models/ICGx1_ASAP7_75t_R.sv rtl/models/fakeram_256x128.v rtl/models/fakeram_256x64.v"
tools/verilate.sh --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME tests/unit/slice_lint.vlt tests/unit/link_lint.vlt tests/unit/top_lint.vlt \
  $cells $(cat rtl/files.f) --top-module harq_top
