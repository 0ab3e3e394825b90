#!/bin/bash
# Runs one gate-level bench in poppy, four-state and without timing: gate_sim.sh FILE_LIST TOP LOG.
set -u
file_list=$1
top=$2
log=$3
threads=${GATE_SIM_THREADS:-2}

# Cells start unknown in the kit's models, and their specify blocks are left out because
# the benches judge function alone.
timeout "${GATE_SIM_SECONDS:-600}" poppy sim -f "$file_list" --top "$top" --timescale 1ns/1ps -nospecify \
  --threads "$threads" --build-threads "$threads" > "$log" 2>&1
