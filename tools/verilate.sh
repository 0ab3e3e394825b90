#!/bin/sh
# The simulator's two-state compiler, for the unit benches and the top-level bench; it takes
# Verilator's options.
exec poppy verilate "$@"
