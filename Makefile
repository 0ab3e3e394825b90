.DEFAULT_GOAL := help
PYTHON ?= python3
BUILD ?= build

include flow/flow.mk
include flow/handoff.mk

.PHONY: help model test-ref cases check-cases bench link-proof signoff-function signoff-early ci signoff

help:
	@echo "make ci                 the landing checks (what CI runs)"
	@echo "make model              the Murphi models of the messages and of a bank"
	@echo "make test-ref           unit tests of the reference model"
	@echo "make cases              regenerate tests/cases from the reference model"
	@echo "make bench              every bench run on the RTL"
	@echo "make link-proof         k-induction on the link's fill side, and its broken cases"
	@echo "make slice-place        the slice from synthesis to placement"
	@echo "make slice-final        the slice through routing: final DEF, GDS, netlist and SPEF"
	@echo "make slice-abstract     the slice's LEF and one Liberty view a corner for the top"
	@echo "make top-place          the top from synthesis to placement, on the slice's abstract"
	@echo "make top-cts            the top's clock tree, balanced to the slices' insertion delay"
	@echo "make top-grt            the top's global route and the repairs on it"
	@echo "make top-route          the top's detailed route"
	@echo "make top-final          the routed top's final DEF, GDS, netlist and SPEF"
	@echo "make slice-equiv        equivalence of the slice's routed netlist with the RTL"
	@echo "make top-scan-shift     shift through the top's 41 chains on its placed netlist, slices included"
	@echo "make signoff            every level from RTL to GDS, then the whole sign-off and own checks"
	@echo "make top-equiv          equivalence of the top's routed netlist with the RTL"
	@echo "make top-xcheck         the top's placed netlist in four states: no control output unknown after reset"
	@echo "make slice-revb-final   revision B of the slice, from revision A's final logic, to GDS"
	@echo "make top-revb-final     revision B of the top, from revision A's final logic, to GDS"
	@echo "make flat-timing        both levels' routed netlists and SPEF timed as one design, both modes and corners"
	@echo "make flat-timing-revb   the same for revision B of both levels"
	@echo "make flat-timing-estimate  the same on the top's estimated wires of FLAT_TOP_STAGE (place by default)"
	@echo "make handoff            both levels of both revisions handed off from their final databases to HANDOFF"
	@echo "make handoff-case       the manifest writer on a hand-off with a view missing, which it must refuse"

# MODELS
# Each model must finish within five minutes; a longer one is cut down, not waited for.
MODELS = bank messages
model: $(MODELS:%=$(BUILD)/model/%.log)

$(BUILD)/model/%.log: model/%.m
	@mkdir -p $(@D)
	rumur --output $(BUILD)/model/$*.c $<
	cc -O2 -mcx16 -o $(BUILD)/model/$* $(BUILD)/model/$*.c -lpthread
	timeout 300 $(BUILD)/model/$* > $@.partial
	mv $@.partial $@
	@tail -4 $@

# REFERENCE MODEL AND CASES
test-ref:
	$(PYTHON) -m pytest -q tests/test_ref.py

cases:
	$(PYTHON) tests/gen_cases.py --out tests/cases

check-cases:
	$(PYTHON) tests/gen_cases.py --check

# BENCH
bench:
	tb/run.sh

# LINK PROOF
# k-induction on the link alone, against a memory that keeps fill_peer_up low for at least 4
# cycles once it falls. A copy of the link whose link-down no longer clears reading_partial
# must then fail the same check, on that property, and a memory that is down for only 3
# cycles must overrun the fill buffer.
link-proof:
	@mkdir -p $(BUILD)/formal build/formal
	sby -f -d $(BUILD)/formal/link_idle tests/formal/link_idle.sby prove
	sed 's/if (fill_link_fall || incoming_end ||/if (incoming_end ||/' rtl/harq_link.sv > build/formal/harq_link_broken.sv
	! sby -f -d $(BUILD)/formal/link_idle_broken tests/formal/link_idle.sby broken > /dev/null
	grep -q "failed assertion .*idle_clear" $(BUILD)/formal/link_idle_broken/logfile.txt
	! sby -f -d $(BUILD)/formal/link_fill_short tests/formal/link_idle.sby short > /dev/null
	grep -q "failed assertion .*fill_room" $(BUILD)/formal/link_fill_short/logfile.txt

# SIGN-OFF, FUNCTION GROUP
# A run that ends in SIGNOFF FAIL exits 1; OPEN and PARTIAL, with every miss listed, exit 0.
LEVEL ?= harq_top
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
signoff-function:
	signoff run signoff/$(LEVEL).toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff_function/$(LEVEL)

# SIGN-OFF, EARLY
EARLY_DEF_harq_slice = $(BUILD)/slice/place.def
EARLY_DEF_harq_top = $(BUILD)/top/place.def
signoff-early:
	signoff run signoff/$(LEVEL).toml --early $(EARLY_DEF_$(LEVEL)) --out $(BUILD)/signoff_early/$(LEVEL)

ci:
	scripts/ci.sh

# WHOLE SIGN-OFF
# Every level is built to GDS, the slice first, and each gets a whole sign-off run of its own,
# one after the other, with the project's own checks of the targets that the command does not
# measure, the flat timing of both levels, the gate-level X checks and scan shifts, and then
# revision B of both levels and the hand-off of both revisions. The hand-off's manifest holds
# its slice views to the files that the top's sign-off and flat timing read. A run's failures
# are the next work.
SIGNOFF_JOBS ?= 4
signoff: slice-final slice-abstract top-final
	@status=0; \
	python3 scripts/check_floorplan.py --level slice --def $(SLICE)/final.def --settings flow/slice/settings.tcl || status=1; \
	signoff run -j $(SIGNOFF_JOBS) signoff/harq_slice.toml --out $(BUILD)/signoff/harq_slice || status=1; \
	python3 scripts/check_floorplan.py --level top --def $(TOP)/final.def --settings flow/top/settings.tcl \
	  --lef $(SLICE)/harq_slice.lef || status=1; \
	signoff run -j $(SIGNOFF_JOBS) signoff/harq_top.toml --out $(BUILD)/signoff/harq_top || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory slice-xcheck slice-scan-shift top-xcheck top-scan-shift || status=1; \
	$(MAKE) --no-print-directory slice-revb-check-final top-revb-check-final flat-timing-revb || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	signoff run -j $(SIGNOFF_JOBS) signoff/harq_slice_revb.toml --out $(BUILD)/signoff/harq_slice_revb || status=1; \
	signoff run -j $(SIGNOFF_JOBS) signoff/harq_top_revb.toml --out $(BUILD)/signoff/harq_top_revb || status=1; \
	exit $$status

# GATE-LEVEL SCAN SHIFT AND X CHECK
# Both simulate the level's placed netlist, with its chains and scan ports, on the kit's cell
# models. The shift test loads and unloads every chain with scan_en at 1. The X check runs the
# level in four states from an unknown start through its reset and a few requests. Each case
# target breaks a copy of the netlist and passes only when its check fails for that reason.
# The top runs with the slice's routed netlist as a block.
GATE = $(BUILD)/gate
GATE_SIM = tools/gate_sim.sh
SLICE_GATE = $(GATE)/slice
SLICE_GATE_NETLIST = $(SLICE_GATE)/place.v
SLICE_SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --level slice --netlist $(SLICE_GATE_NETLIST) \
  --model rtl/models/fakeram_256x128.v --simulator $(GATE_SIM) --out $(SLICE_GATE)/scan_shift
SLICE_XCHECK = $(PYTHON) scripts/xcheck.py --level slice --netlist $(SLICE_GATE_NETLIST) \
  --model rtl/models/fakeram_256x128.v --bench tests/xcheck/harq_slice_xcheck_tb.sv \
  --bench-source rtl/harq_pkg.sv --reset rst_n --simulator $(GATE_SIM) --out $(SLICE_GATE)/xcheck

$(SLICE_GATE_NETLIST): $(SLICE)/stamps/place.$(SLICE_PLACE_KEY) flow/common/sim_netlist.tcl
	@mkdir -p $(@D)
	@FLOW_BUILD=$(SLICE) FLOW_LEVEL=slice FLOW_STAGE=place FLOW_NETLIST=$@ $(PNR) flow/common/sim_netlist.tcl \
	  > $(SLICE_GATE)/netlist.log 2>&1 || (tail -20 $(SLICE_GATE)/netlist.log; exit 1)

.PHONY: slice-scan-shift slice-scan-shift-case slice-xcheck slice-xcheck-case
slice-scan-shift: $(SLICE_GATE_NETLIST)
	$(SLICE_SCAN_SHIFT)

slice-scan-shift-case: $(SLICE_GATE_NETLIST)
	$(SLICE_SCAN_SHIFT) --broken enable_cut
	$(SLICE_SCAN_SHIFT) --broken swap

slice-xcheck: $(SLICE_GATE_NETLIST)
	$(SLICE_XCHECK)

slice-xcheck-case: $(SLICE_GATE_NETLIST)
	$(SLICE_XCHECK) --broken reset_cut

# The top's chains run through the slices, whose routed netlist stands in as a block. The
# broken copies break the top's own chains.
TOP_GATE = $(GATE)/top
TOP_GATE_NETLIST = $(TOP_GATE)/place.v
TOP_SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --level top --netlist $(TOP_GATE_NETLIST) --block $(SLICE)/final.v \
  --model rtl/models/fakeram_256x128.v --model rtl/models/fakeram_256x64.v --clock clk --clock pclk \
  --simulator $(GATE_SIM) --out $(TOP_GATE)/scan_shift

$(TOP_GATE_NETLIST): $(TOP)/stamps/place.$(TOP_PLACE_KEY) flow/common/sim_netlist.tcl
	@mkdir -p $(@D)
	@FLOW_BUILD=$(TOP) FLOW_SLICE=$(SLICE) FLOW_LEVEL=top FLOW_STAGE=place FLOW_NETLIST=$@ $(PNR) flow/common/sim_netlist.tcl \
	  > $(TOP_GATE)/netlist.log 2>&1 || (tail -20 $(TOP_GATE)/netlist.log; exit 1)

.PHONY: top-scan-shift top-scan-shift-case
top-scan-shift: $(TOP_GATE_NETLIST) slice-final
	$(TOP_SCAN_SHIFT)

top-scan-shift-case: $(TOP_GATE_NETLIST) slice-final
	$(TOP_SCAN_SHIFT) --broken enable_cut
	$(TOP_SCAN_SHIFT) --broken swap

# The top's X check runs both clocks, both resets and the APB side. A stream's tuser is
# checked only while its tvalid is high. The broken copy cuts the core reset in the gate that
# holds dec_tvalid low in a reset.
TOP_XCHECK = $(PYTHON) scripts/xcheck.py --level top --netlist $(TOP_GATE_NETLIST) --block $(SLICE)/final.v \
  --model rtl/models/fakeram_256x128.v --model rtl/models/fakeram_256x64.v \
  --bench tests/xcheck/harq_top_xcheck_tb.sv --bench-source rtl/harq_pkg.sv --reset rst_n \
  --sideband dec_tuser:dec_tvalid --sideband mod_tuser:mod_tvalid --simulator $(GATE_SIM) --out $(TOP_GATE)/xcheck

.PHONY: top-xcheck top-xcheck-case
top-xcheck: $(TOP_GATE_NETLIST) slice-final
	$(TOP_XCHECK)

top-xcheck-case: $(TOP_GATE_NETLIST) slice-final
	$(TOP_XCHECK) --broken reset_cut --break-output dec_tvalid
