# SYNTHESIS, LAYOUT, SIMULATION, EQUIVALENCE
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck
VIEW_TOOL ?= openroad

# THREADS
# At most two runs go side by side on the shared machine, each with this many threads.
FLOW_THREADS ?= 8

# COMMAND LINES
SYNTH_EFFORT ?= medium
SYNTH_SCRIPT = tools/synth.tcl
SYNTH = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
PNR = $(PNR_TOOL) -threads $(FLOW_THREADS) -no_init -no_splash -exit
VIEW = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -threads 2 -no_init -no_splash -exit
EQUIV = tools/equiv.sh
UNIT_PATHS = $(PNR) tools/unit_paths.tcl

# LAYOUT HOOKS
# Settings of the router's own, which the top's clock tree, global route and detailed route
# stages source after reading their database. Empty leaves them out.
PNR_HOOKS ?= tools/pnr_hooks.tcl
