include tools/tools.mk

BUILD ?= build
FLOW_PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
export FLOW_PLATFORM_DIR
FLOW_RTL ?= $(shell cat rtl/files.f)
# The slice reads only its own sources, so that changes elsewhere in the RTL leave its stages as they are.
SLICE_SOURCES = harq_pkg harq_clock_gate harq_sram_256x128 harq_combine harq_slice_fifo harq_slice_permit \
  harq_slice_steer harq_bank harq_slice
SLICE_RTL ?= $(filter $(SLICE_SOURCES:%=rtl/%.sv),$(FLOW_RTL))
TOP_RTL ?= $(FLOW_RTL)
KIT_LIB = $(FLOW_PLATFORM_DIR)/lib/NLDM
KIT_LEF = $(FLOW_PLATFORM_DIR)/lef

# STAGE KEYS
# A stage's key is a hash of the contents of the files that it reads, the key of the stage before
# it and its own settings, written out as it runs them. The stage reruns when no stamp of that key
# exists, whatever the files' dates. Neither this file nor another level's settings enter a key,
# so that a change to the top leaves the slice's stages as they are.
stage_key = $(shell (cat $(1); echo '$(2)') | sha256sum | cut -c1-16)
define run_step
	@mkdir -p $(@D)
	@echo "$(1): $(2)"
	@$(3) > $(dir $(@D))$(1).log 2>&1 || (tail -20 $(dir $(@D))$(1).log; exit 1)
endef
define stamp
	@rm -f $(@D)/$(1).*
	@touch $@
endef
# SYNTHESIS LIBRARIES
SYNTH_VTS = RVT LVT SLVT
SYNTH_CELL_LIBS = $(foreach vt,$(SYNTH_VTS),$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_CELL_LEFS = $(foreach flavor,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
synth_env = SYNTH_TOP=$(1) SYNTH_NETLIST=$(BUILD)/$(2)/synth.v SYNTH_REPORTS=$(BUILD)/$(2)/synth \
  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(3:%=$(KIT_LIB)/%.lib)" \
  SYNTH_TECH_LEF=$(KIT_LEF)/asap7_tech_1x_201209.lef SYNTH_CELL_LEFS="$(SYNTH_CELL_LEFS)" \
  SYNTH_MACRO_LEFS="$(3:%=$(KIT_LEF)/%.lef)" SYNTH_BLACKBOXES="$(4)" SYNTH_RTL="$(5)" \
  SYNTH_CLOCK_GATE=$(6) SYNTH_GATE_EXCEPT="$(7)" SYNTH_SDC=constraints/$(1).sdc SYNTH_SDC_DIR=/opt/signoff

# CLOCK GATES
# The top infers clock gates in place of its registers' hold multiplexers, which saved about
# 42,000 of its 199,000 cells in run top-synth-1. The slice instantiates its own gates where they
# pay, and inferring more there saved 1.7%, so it infers none. The top's gates are ICGx2, whose
# drive lets one gate take more registers: on the RTL of commit cb5cc78 the gates fell from
# 4,636 to 2,449 and the cells by 2,300 against ICGx1 (run top-route-1).
SLICE_CLOCK_GATE =
TOP_CLOCK_GATE = ICGx2_ASAP7_75t_R

# The decoder's output register holds its beat while dec_tready is low. A gate in place of
# that hold would put the port's input on a gate's enable, which must arrive well before the
# registers' clock edge (-70.9 ps in run top-route-5).
TOP_GATE_EXCEPT = u_rx_deliver.out_soft_n* u_rx_deliver.dec_tuser*

# SLICE
SLICE = $(BUILD)/slice
SLICE_COMMON = flow/common/platform.tcl flow/slice/settings.tcl
SLICE_SYNTH_ENV = $(call synth_env,harq_slice,slice,fakeram_256x128,,$(SLICE_RTL),$(SLICE_CLOCK_GATE))
SLICE_SYNTH_KEY := $(call stage_key,$(SLICE_RTL) $(SYNTH_SCRIPT) constraints/harq_slice.sdc $(SLICE_COMMON),$(SYNTH) $(SLICE_SYNTH_ENV))
SLICE_FLOORPLAN_KEY := $(call stage_key,flow/slice/floorplan.tcl flow/slice/macros.tcl flow/slice/pins.tcl \
  flow/slice/harq_slice.pins flow/common/pins.tcl flow/common/scan.tcl $(SLICE_COMMON),$(SLICE_SYNTH_KEY) $(PNR_TOOL))
SLICE_PDN_KEY := $(call stage_key,flow/slice/pdn.tcl $(SLICE_COMMON),$(SLICE_FLOORPLAN_KEY) $(PNR_TOOL))
SLICE_PLACE_KEY := $(call stage_key,flow/slice/place.tcl flow/common/scan.tcl constraints/harq_slice.sdc $(SLICE_COMMON),$(SLICE_PDN_KEY) $(PNR_TOOL))
SLICE_LATE = flow/slice/route_settings.tcl flow/common/constraints.tcl flow/common/report.tcl constraints/harq_slice.sdc $(SLICE_COMMON)
SLICE_CTS_KEY := $(call stage_key,flow/slice/cts.tcl $(SLICE_LATE),$(SLICE_PLACE_KEY) $(PNR_TOOL))
SLICE_GRT_KEY := $(call stage_key,flow/slice/grt.tcl $(SLICE_LATE),$(SLICE_CTS_KEY) $(PNR_TOOL))
SLICE_ROUTE_KEY := $(call stage_key,flow/slice/route.tcl $(SLICE_LATE),$(SLICE_GRT_KEY) $(PNR_TOOL))
SLICE_FINAL_KEY := $(call stage_key,flow/common/final.tcl $(SLICE_LATE),$(SLICE_ROUTE_KEY) $(PNR_TOOL))
SLICE_GDS_KEY := $(call stage_key,flow/common/gds.py,$(SLICE_FINAL_KEY))
# The abstract comes from the routed database, or from the placed one with SLICE_ABSTRACT_SOURCE=place.
SLICE_ABSTRACT_SOURCE ?= final
SLICE_ABSTRACT_SOURCE_KEY = $(if $(filter final,$(SLICE_ABSTRACT_SOURCE)),$(SLICE_FINAL_KEY),$(SLICE_PLACE_KEY))
SLICE_ABSTRACT_KEY := $(call stage_key,flow/common/abstract.tcl constraints/harq_slice.sdc $(SLICE_COMMON),$(SLICE_ABSTRACT_SOURCE_KEY) $(PNR_TOOL))

.PHONY: slice-synth slice-floorplan slice-pdn slice-place slice-cts slice-grt slice-route slice-final slice-abstract slice-picture
slice-synth: $(SLICE)/stamps/synth.$(SLICE_SYNTH_KEY)
slice-floorplan: $(SLICE)/stamps/floorplan.$(SLICE_FLOORPLAN_KEY)
slice-pdn: $(SLICE)/stamps/pdn.$(SLICE_PDN_KEY)
slice-place: $(SLICE)/stamps/place.$(SLICE_PLACE_KEY)
slice-cts: $(SLICE)/stamps/cts.$(SLICE_CTS_KEY)
slice-grt: $(SLICE)/stamps/grt.$(SLICE_GRT_KEY)
slice-route: $(SLICE)/stamps/route.$(SLICE_ROUTE_KEY)
slice-final: $(SLICE)/stamps/gds.$(SLICE_GDS_KEY)
slice-abstract: $(SLICE)/stamps/abstract.$(SLICE_ABSTRACT_KEY)

$(SLICE)/stamps/synth.$(SLICE_SYNTH_KEY):
	$(call run_step,synth,harq_slice,$(SLICE_SYNTH_ENV) SYNTH_THREADS=$(FLOW_THREADS) $(SYNTH))
	$(call stamp,synth)
	@grep -m1 "cells" $(SLICE)/synth/cells.txt

$(SLICE)/stamps/floorplan.$(SLICE_FLOORPLAN_KEY): $(SLICE)/stamps/synth.$(SLICE_SYNTH_KEY)
	$(call run_step,floorplan,harq_slice,FLOW_BUILD=$(SLICE) $(PNR) flow/slice/floorplan.tcl)
	$(call stamp,floorplan)

$(SLICE)/stamps/pdn.$(SLICE_PDN_KEY): $(SLICE)/stamps/floorplan.$(SLICE_FLOORPLAN_KEY)
	$(call run_step,pdn,harq_slice,FLOW_BUILD=$(SLICE) $(PNR) flow/slice/pdn.tcl)
	$(call stamp,pdn)

$(SLICE)/stamps/place.$(SLICE_PLACE_KEY): $(SLICE)/stamps/pdn.$(SLICE_PDN_KEY)
	$(call run_step,place,harq_slice,FLOW_BUILD=$(SLICE) $(PNR) flow/slice/place.tcl)
	$(call stamp,place)
	@grep "^worst slack\|^tns\|^Design area" $(SLICE)/place.log

$(SLICE)/stamps/cts.$(SLICE_CTS_KEY): $(SLICE)/stamps/place.$(SLICE_PLACE_KEY)
	$(call run_step,cts,harq_slice,FLOW_BUILD=$(SLICE) $(PNR) flow/slice/cts.tcl)
	$(call stamp,cts)
	@grep "^cts \|^port registers" $(SLICE)/cts.log

$(SLICE)/stamps/grt.$(SLICE_GRT_KEY): $(SLICE)/stamps/cts.$(SLICE_CTS_KEY)
	$(call run_step,grt,harq_slice,FLOW_BUILD=$(SLICE) $(PNR) flow/slice/grt.tcl)
	$(call stamp,grt)
	@grep "^grt \|GRT-9010\|GRT-9011" $(SLICE)/grt.log

# Creating $(SLICE)/route.stop ends a detailed route that has stopped converging.
$(SLICE)/stamps/route.$(SLICE_ROUTE_KEY): $(SLICE)/stamps/grt.$(SLICE_GRT_KEY)
	$(call run_step,route,harq_slice,FLOW_BUILD=$(SLICE) $(PNR) flow/slice/route.tcl)
	$(call stamp,route)
	@grep "^route violations" $(SLICE)/route.log

# The GDS is streamed by KLayout's Python module. The kit ships the fakeram macros without a
# layout, so they stay empty cells in the GDS.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS = $(GDS_PYTHON) flow/common/gds.py
FLOW_GDS_FILES = $(foreach flavor,R L SL,$(FLOW_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
SLICE_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(SYNTH_CELL_LEFS) $(KIT_LEF)/fakeram_256x128.lef
$(SLICE)/stamps/final.$(SLICE_FINAL_KEY): $(SLICE)/stamps/route.$(SLICE_ROUTE_KEY)
	$(call run_step,final,harq_slice,FLOW_BUILD=$(SLICE) FLOW_LEVEL=slice $(PNR) flow/common/final.tcl)
	$(call stamp,final)
	@grep "^final \|^port registers" $(SLICE)/final.log

$(SLICE)/stamps/gds.$(SLICE_GDS_KEY): $(SLICE)/stamps/final.$(SLICE_FINAL_KEY)
	$(call run_step,gds,harq_slice,$(GDS) --def $(SLICE)/final.def --technology $(FLOW_PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(SLICE_LEFS) --gds $(FLOW_GDS_FILES) --allow-empty 'fakeram_*' --out $(SLICE)/final.gds)
	$(call stamp,gds)
	@tail -1 $(SLICE)/gds.log

# One session a corner: with several corners loaded, every view takes the slow clock-to-output.
SLICE_ABSTRACT_ENV = FLOW_BUILD=$(SLICE) FLOW_LEVEL=slice FLOW_STAGE=$(SLICE_ABSTRACT_SOURCE) \
  $(if $(filter final,$(SLICE_ABSTRACT_SOURCE)),FLOW_SPEF=$(SLICE)/final.spef)
$(SLICE)/stamps/abstract.$(SLICE_ABSTRACT_KEY): $(SLICE)/stamps/$(SLICE_ABSTRACT_SOURCE).$(SLICE_ABSTRACT_SOURCE_KEY)
	$(call run_step,abstract_slow,harq_slice,$(SLICE_ABSTRACT_ENV) FLOW_CORNER=slow $(PNR) flow/common/abstract.tcl)
	$(call run_step,abstract_fast,harq_slice,$(SLICE_ABSTRACT_ENV) FLOW_CORNER=fast $(PNR) flow/common/abstract.tcl)
	$(call run_step,abstract_typical,harq_slice,$(SLICE_ABSTRACT_ENV) FLOW_CORNER=typical $(PNR) flow/common/abstract.tcl)
	$(call stamp,abstract)

slice-picture:
	FLOW_DEF=$(SLICE)/place.def FLOW_IMAGE=$(SLICE)/place.png $(VIEW) flow/common/picture.tcl > $(SLICE)/picture.log 2>&1

# SLICE EQUIVALENCE
# The placed netlist against the RTL, with scan_en held low. The scan outputs come off both
# sides, since the RTL ties them low and the layout stitches the chains to them.
EQUIV_WALL_S ?= 1800
equiv_env = EQUIV_TOP=$(1) EQUIV_DIR=$(BUILD)/$(2)/equiv EQUIV_NETLIST=$(BUILD)/$(2)/$(3)_equiv.v \
  EQUIV_STAGES=$(BUILD)/$(2)/synth/$(8) EQUIV_RTL="$(4)" EQUIV_CELL_LIBS="$(SYNTH_CELL_LIBS)" \
  EQUIV_MACRO_LIBS="$(5:%=$(KIT_LIB)/%.lib)" EQUIV_CLOCKS="$(6)" EQUIV_BLACKBOXES="$(7)" \
  EQUIV_CONSTANTS=scan_en=0 EQUIV_REMOVED_PORTS=scan_out EQUIV_THREADS=$(FLOW_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S)

.PHONY: slice-equiv
# The last netlist of the slice's flow, the routed one, is proved against the RTL.
SLICE_EQUIV_STAGE ?= final
slice-equiv: slice-$(SLICE_EQUIV_STAGE)
	@echo "equiv_netlist: harq_slice"
	@FLOW_BUILD=$(SLICE) FLOW_LEVEL=slice FLOW_STAGE=$(SLICE_EQUIV_STAGE) FLOW_NETLIST=$(SLICE)/$(SLICE_EQUIV_STAGE)_equiv.v \
	  $(PNR) flow/common/equiv_netlist.tcl > $(SLICE)/equiv_netlist.log 2>&1 || (tail -20 $(SLICE)/equiv_netlist.log; exit 1)
	@echo "equivalence: harq_slice"
	@$(call equiv_env,harq_slice,slice,$(SLICE_EQUIV_STAGE),$(SLICE_RTL),fakeram_256x128,clk,,stages) $(EQUIV) > $(SLICE)/equiv.log 2>&1 || \
	  (tail -30 $(SLICE)/equiv.log; exit 1)
	@tail -2 $(SLICE)/equiv.log

# TOP
# The top is built on the slice's abstract: its LEF and one Liberty view a corner.
TOP = $(BUILD)/top
TOP_COMMON = flow/common/platform.tcl flow/top/settings.tcl
TOP_SYNTH_ENV = $(call synth_env,harq_top,top,fakeram_256x64,harq_slice,$(TOP_RTL),$(TOP_CLOCK_GATE),$(TOP_GATE_EXCEPT))
TOP_SYNTH_KEY := $(call stage_key,$(TOP_RTL) $(SYNTH_SCRIPT) constraints/harq_top.sdc $(TOP_COMMON),$(SYNTH) $(TOP_SYNTH_ENV))
TOP_FLOORPLAN_KEY := $(call stage_key,flow/top/floorplan.tcl flow/top/macros.tcl flow/top/regions.tcl flow/top/band.tcl flow/top/pins.tcl \
  flow/top/harq_top.pins flow/common/pins.tcl flow/common/scan.tcl $(TOP_COMMON),$(TOP_SYNTH_KEY) $(SLICE_ABSTRACT_KEY) $(PNR_TOOL))
TOP_PDN_KEY := $(call stage_key,flow/top/pdn.tcl $(TOP_COMMON),$(TOP_FLOORPLAN_KEY) $(PNR_TOOL))
TOP_PLACE_KEY := $(call stage_key,flow/top/place.tcl flow/top/band.tcl flow/top/relays.tcl flow/common/scan.tcl constraints/harq_top.sdc $(TOP_COMMON) \
  $(PNR_HOOKS),$(TOP_PDN_KEY) $(PNR_TOOL))
TOP_LATE = flow/top/route_settings.tcl flow/common/constraints.tcl flow/common/report.tcl constraints/harq_top.sdc $(TOP_COMMON) \
  $(PNR_HOOKS)
TOP_CTS_KEY := $(call stage_key,flow/top/cts.tcl $(TOP_LATE),$(TOP_PLACE_KEY) $(PNR_TOOL))
TOP_GRT_KEY := $(call stage_key,flow/top/grt.tcl $(TOP_LATE),$(TOP_CTS_KEY) $(PNR_TOOL))
TOP_ROUTE_KEY := $(call stage_key,flow/top/route.tcl $(TOP_LATE),$(TOP_GRT_KEY) $(PNR_TOOL))
TOP_ECO_KEY := $(call stage_key,flow/top/eco.tcl $(TOP_LATE),$(TOP_ROUTE_KEY) $(PNR_TOOL))
TOP_FINAL_KEY := $(call stage_key,flow/common/final.tcl $(TOP_LATE),$(TOP_ECO_KEY) $(PNR_TOOL))
TOP_GDS_KEY := $(call stage_key,flow/common/gds.py,$(TOP_FINAL_KEY) $(SLICE_GDS_KEY))
TOP_ENV = FLOW_BUILD=$(TOP) FLOW_SLICE=$(SLICE) FLOW_HOOKS=$(PNR_HOOKS)

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-grt top-route top-eco top-final top-picture
top-synth: $(TOP)/stamps/synth.$(TOP_SYNTH_KEY)
top-floorplan: $(TOP)/stamps/floorplan.$(TOP_FLOORPLAN_KEY)
top-pdn: $(TOP)/stamps/pdn.$(TOP_PDN_KEY)
top-place: $(TOP)/stamps/place.$(TOP_PLACE_KEY)
top-cts: $(TOP)/stamps/cts.$(TOP_CTS_KEY)
top-grt: $(TOP)/stamps/grt.$(TOP_GRT_KEY)
top-route: $(TOP)/stamps/route.$(TOP_ROUTE_KEY)
top-eco: $(TOP)/stamps/eco.$(TOP_ECO_KEY)
top-final: $(TOP)/stamps/gds.$(TOP_GDS_KEY)

$(TOP)/stamps/synth.$(TOP_SYNTH_KEY):
	$(call run_step,synth,harq_top,$(TOP_SYNTH_ENV) SYNTH_THREADS=$(FLOW_THREADS) $(SYNTH))
	$(call stamp,synth)
	@grep -m1 "cells" $(TOP)/synth/cells.txt

$(TOP)/stamps/floorplan.$(TOP_FLOORPLAN_KEY): $(TOP)/stamps/synth.$(TOP_SYNTH_KEY) $(SLICE)/stamps/abstract.$(SLICE_ABSTRACT_KEY)
	$(call run_step,floorplan,harq_top,$(TOP_ENV) $(PNR) flow/top/floorplan.tcl)
	$(call stamp,floorplan)

$(TOP)/stamps/pdn.$(TOP_PDN_KEY): $(TOP)/stamps/floorplan.$(TOP_FLOORPLAN_KEY)
	$(call run_step,pdn,harq_top,$(TOP_ENV) $(PNR) flow/top/pdn.tcl)
	$(call stamp,pdn)

$(TOP)/stamps/place.$(TOP_PLACE_KEY): $(TOP)/stamps/pdn.$(TOP_PDN_KEY)
	$(call run_step,place,harq_top,$(TOP_ENV) $(PNR) flow/top/place.tcl)
	$(call stamp,place)
	@grep "^worst slack\|^tns\|^Design area" $(TOP)/place.log

$(TOP)/stamps/cts.$(TOP_CTS_KEY): $(TOP)/stamps/place.$(TOP_PLACE_KEY)
	$(call run_step,cts,harq_top,$(TOP_ENV) $(PNR) flow/top/cts.tcl)
	$(call stamp,cts)
	@grep "^cts \|^port registers" $(TOP)/cts.log

$(TOP)/stamps/grt.$(TOP_GRT_KEY): $(TOP)/stamps/cts.$(TOP_CTS_KEY)
	$(call run_step,grt,harq_top,$(TOP_ENV) $(PNR) flow/top/grt.tcl)
	$(call stamp,grt)
	@grep "^grt \|GRT-9010\|GRT-9011" $(TOP)/grt.log

# Creating $(TOP)/route.stop ends a detailed route that has stopped converging.
$(TOP)/stamps/route.$(TOP_ROUTE_KEY): $(TOP)/stamps/grt.$(TOP_GRT_KEY)
	$(call run_step,route,harq_top,$(TOP_ENV) $(PNR) flow/top/route.tcl)
	$(call stamp,route)
	@grep "^route violations" $(TOP)/route.log

# Creating $(TOP)/eco.stop ends the ECO's detailed route.
$(TOP)/stamps/eco.$(TOP_ECO_KEY): $(TOP)/stamps/route.$(TOP_ROUTE_KEY)
	$(call run_step,eco,harq_top,$(TOP_ENV) $(PNR) flow/top/eco.tcl)
	$(call stamp,eco)
	@grep "^eco: [0-9]\|^eco violations" $(TOP)/eco.log

# The slices come into the top's GDS from their own.
TOP_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(SYNTH_CELL_LEFS) $(KIT_LEF)/fakeram_256x64.lef $(SLICE)/harq_slice.lef
$(TOP)/stamps/final.$(TOP_FINAL_KEY): $(TOP)/stamps/eco.$(TOP_ECO_KEY)
	$(call run_step,final,harq_top,$(TOP_ENV) FLOW_LEVEL=top FLOW_ROUTED=eco $(PNR) flow/common/final.tcl)
	$(call stamp,final)
	@grep "^final \|^port registers" $(TOP)/final.log

$(TOP)/stamps/gds.$(TOP_GDS_KEY): $(TOP)/stamps/final.$(TOP_FINAL_KEY) $(SLICE)/stamps/gds.$(SLICE_GDS_KEY)
	$(call run_step,gds,harq_top,$(GDS) --def $(TOP)/final.def --technology $(FLOW_PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TOP_LEFS) --gds $(FLOW_GDS_FILES) $(SLICE)/final.gds --allow-empty 'fakeram_*' --out $(TOP)/final.gds)
	$(call stamp,gds)
	@tail -1 $(TOP)/gds.log

# The README's picture is the routed top, scaled down.
top-picture: top-final
	FLOW_DEF=$(TOP)/final.def FLOW_IMAGE=$(TOP)/final.png FLOW_LEFS=$(SLICE)/harq_slice.lef \
	  $(VIEW) flow/common/picture.tcl > $(TOP)/picture.log 2>&1
	convert $(TOP)/final.png -resize 960x doc/layout.png

# WORST PATHS BY UNIT
# Each unit's failing ends at placement, their total negative slack and the worst path, for the
# owners of the RTL.
.PHONY: top-units
top-units: top-place
	@$(TOP_ENV) FLOW_LEVEL=top FLOW_STAGE=place $(UNIT_PATHS) > $(TOP)/units.log 2>&1 || (tail -20 $(TOP)/units.log; exit 1)
	@cat $(TOP)/place_units.txt

# TOP EQUIVALENCE
# The placed netlist against the RTL with the slices as black boxes, compared at their pins.
# Both clocks are named. The gated build's hints hold the stages and the gates' own hints.
.PHONY: top-equiv
# The last netlist of the top's flow, the routed one, is proved against the RTL.
TOP_EQUIV_STAGE ?= final
top-equiv: top-$(TOP_EQUIV_STAGE)
	@echo "equiv_netlist: harq_top"
	@$(TOP_ENV) FLOW_LEVEL=top FLOW_STAGE=$(TOP_EQUIV_STAGE) FLOW_NETLIST=$(TOP)/$(TOP_EQUIV_STAGE)_equiv.v \
	  $(PNR) flow/common/equiv_netlist.tcl > $(TOP)/equiv_netlist.log 2>&1 || (tail -20 $(TOP)/equiv_netlist.log; exit 1)
	@echo "equivalence: harq_top"
	@$(call equiv_env,harq_top,top,$(TOP_EQUIV_STAGE),$(TOP_RTL),fakeram_256x64,clk pclk,harq_slice,hints) \
	  $(EQUIV) > $(TOP)/equiv.log 2>&1 || (tail -30 $(TOP)/equiv.log; exit 1)
	@tail -2 $(TOP)/equiv.log

# FLOORPLAN CHECK
.PHONY: slice-check-floorplan top-check-floorplan check-floorplan-case
slice-check-floorplan: slice-place
	python3 scripts/check_floorplan.py --level slice --def $(SLICE)/place.def --settings flow/slice/settings.tcl

top-check-floorplan: top-place
	python3 scripts/check_floorplan.py --level top --def $(TOP)/place.def --settings flow/top/settings.tcl \
	  --lef $(SLICE)/harq_slice.lef

# ROUTED TARGETS
# The routed slice against the floorplan and scan targets again, utilization included, with the
# cells that timing repair and the clock tree added.
.PHONY: slice-check-final
slice-check-final: slice-final
	python3 scripts/check_floorplan.py --level slice --def $(SLICE)/final.def --settings flow/slice/settings.tcl

# SLACK CHECK
# Each routed level's corner figures, as its final stage prints them after extraction.
.PHONY: slice-check-slack top-check-slack check-slack-case
slice-check-slack: slice-final
	python3 scripts/check_slack.py $(SLICE)/final.log --stage final

top-check-slack: top-final
	python3 scripts/check_slack.py $(TOP)/final.log --stage final

# The check must catch a negative hold slack at the fast corner.
check-slack-case:
	@if python3 scripts/check_slack.py tests/cases/flow/final_negative_hold.log --stage final > $(BUILD)/check_slack_case.log; then \
	  echo "check-slack-case: the negative slack was not caught"; exit 1; fi
	@grep -q "^FAIL fast hold: -3.2 ps" $(BUILD)/check_slack_case.log || \
	  (cat $(BUILD)/check_slack_case.log; echo "check-slack-case: failed for another reason"; exit 1)
	@echo "check-slack-case: the negative slack is caught"

# The check must catch a south row whose first macro was left in R0, with its pins against the slice edge.
check-floorplan-case:
	@if python3 scripts/check_floorplan.py --level slice --def tests/cases/floorplan/slice_flipped_macro.def \
	  --settings flow/slice/settings.tcl > $(BUILD)/check_floorplan_case.log; then \
	  echo "check-floorplan-case: the flipped macro was not caught"; exit 1; fi
	@grep -q "^FAIL orientation: row at 13.23 um is R0,R0,MY,R0" $(BUILD)/check_floorplan_case.log || \
	  (cat $(BUILD)/check_floorplan_case.log; echo "check-floorplan-case: failed for another reason"; exit 1)
	@echo "check-floorplan-case: the flipped macro is caught"

# FLAT TIMING
# The top's netlist with the routed slice's netlist in each of its four copies, each copy with
# the slice's SPEF under its instance name and the top with its own. Each corner and mode is a
# session of its own, since with several corners loaded the views and latencies mix. The slice
# is also timed alone, so that hold inside it compares with the flat figure.
FLAT = $(BUILD)/flat
FLAT_SLICE = $(SLICE)
FLAT_CORNERS = slow fast
FLAT_MODES = func shift
flat_logs = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(1)_$(mode)_$(corner).log))
define flat_sessions
	@mkdir -p $(FLAT)
	@for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  echo "flat timing: $(1) $$mode $$corner"; \
	  log=$(FLAT)/$(1)_$${mode}_$$corner.log; \
	  FLOW_SLICE=$(FLAT_SLICE) FLOW_FLAT=$(FLAT) FLOW_CORNER=$$corner FLOW_MODE=$$mode $(2) \
	    $(PNR) flow/common/flat_timing.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep "ESTIMATE\|IDEAL\|parasitics:\|mean arrival\|worst slack" $$log; \
	done; done
endef

# The routed top. Its final SPEF must exist: the target does not build the top.
FLAT_TOP = FLOW_TOP_NETLIST=$(TOP)/final.v FLOW_TOP_SPEF=$(TOP)/final.spef
.PHONY: flat-timing flat-timing-estimate flat-timing-case
flat-timing: slice-final
	$(call flat_sessions,flat,$(FLAT_TOP))
	$(call flat_sessions,alone)
	$(PYTHON) scripts/check_slack.py $(call flat_logs,flat) --stage flat_func --stage flat_shift

# Revision B, both levels, in a folder of its own.
.PHONY: flat-timing-revb
FLAT_SLICE_REVB = $(SLICE_REVB)
flat-timing-revb: FLAT = $(BUILD)/flat_revb
flat-timing-revb: FLAT_SLICE = $(FLAT_SLICE_REVB)
flat-timing-revb: top-revb-final
	$(call flat_sessions,flat,FLOW_TOP_NETLIST=$(TOP_REVB)/final.v FLOW_TOP_SPEF=$(TOP_REVB)/final.spef)
	$(call flat_sessions,alone)
	$(PYTHON) scripts/check_slack.py $(call flat_logs,flat) --stage flat_func --stage flat_shift

# Before the top is routed, its netlist and wires estimated from one of its stages stand in,
# and every figure is marked as an estimate. A placed top has no clock tree, so the clocks
# then stay ideal, in the slice timed alone too.
FLAT_TOP_STAGE ?= place
FLAT_IDEAL = $(if $(filter place,$(FLAT_TOP_STAGE)),1,0)
FLAT_ESTIMATE_TAG = flat_estimate$(if $(filter 1,$(FLAT_IDEAL)),_ideal)
FLAT_ESTIMATE = FLOW_TOP_NETLIST=$(FLAT)/top_$(FLAT_TOP_STAGE).v FLOW_TOP_SPEF=$(FLAT)/top_$(FLAT_TOP_STAGE).spef \
  FLOW_TOP_ESTIMATE=1 FLOW_IDEAL_CLOCKS=$(FLAT_IDEAL)
flat-timing-estimate: slice-final top-$(FLAT_TOP_STAGE)
	@mkdir -p $(FLAT)
	@echo "flat estimate: top $(FLAT_TOP_STAGE)"
	@$(TOP_ENV) FLOW_STAGE=$(FLAT_TOP_STAGE) FLOW_FLAT=$(FLAT) $(PNR) flow/common/flat_estimate.tcl \
	  > $(FLAT)/estimate_$(FLAT_TOP_STAGE).log 2>&1 || (tail -20 $(FLAT)/estimate_$(FLAT_TOP_STAGE).log; exit 1)
	$(call flat_sessions,$(FLAT_ESTIMATE_TAG),$(FLAT_ESTIMATE))
	$(call flat_sessions,alone$(if $(filter 1,$(FLAT_IDEAL)),_ideal),FLOW_IDEAL_CLOCKS=$(FLAT_IDEAL))
	$(PYTHON) scripts/check_slack.py $(call flat_logs,$(FLAT_ESTIMATE_TAG)) \
	  --stage $(FLAT_ESTIMATE_TAG)_func --stage $(FLAT_ESTIMATE_TAG)_shift

# The script must stop on a missing top SPEF, before it times anything. The slice's netlist
# stands in for the top's, so that the SPEF is the only input missing.
flat-timing-case: slice-final
	@mkdir -p $(FLAT)
	@if FLOW_SLICE=$(SLICE) FLOW_FLAT=$(FLAT) FLOW_CORNER=slow FLOW_MODE=func FLOW_TOP_NETLIST=$(SLICE)/final.v \
	  FLOW_TOP_SPEF=$(FLAT)/missing.spef $(PNR) flow/common/flat_timing.tcl > $(FLAT)/case_missing_spef.log 2>&1; then \
	  echo "flat-timing-case: the missing SPEF was not caught"; exit 1; fi
	@grep -q "flat timing: missing $(FLAT)/missing.spef$$" $(FLAT)/case_missing_spef.log || \
	  (cat $(FLAT)/case_missing_spef.log; echo "flat-timing-case: failed for another reason"; exit 1)
	@echo "flat-timing-case: the missing SPEF is caught"

# REVISION B
# Revision B lays out revision A's frozen netlist again, in folders of its own, in an outline
# that gives up the north strip. FLOW_REVISION=B changes the outline. The frozen netlist is
# revision A's layout's, with its scan chains and the logic that repair rebuilt, but without
# buffers, since revision B places, builds its tree and repairs again. Revision B's cells start
# where revision A has them, and the slice's port registers stay there. The stage that takes
# them from revision A reads its final layout, so that the logic matches the one that sign-off
# holds revision B to. The keys chain from revision A's.
SLICE_REVB = $(BUILD)/slice_revb
SLICE_REVB_ENV = FLOW_REVISION=B FLOW_BUILD=$(SLICE_REVB)
SLICE_REVB_FROZEN_KEY := $(call stage_key,flow/common/frozen.tcl flow/common/report.tcl constraints/harq_slice.sdc \
  $(SLICE_COMMON),$(SLICE_FINAL_KEY) $(PNR_TOOL))
SLICE_REVB_FLOORPLAN_KEY := $(call stage_key,flow/slice/floorplan.tcl flow/slice/macros.tcl flow/slice/pins.tcl \
  flow/slice/harq_slice.pins flow/common/pins.tcl flow/common/scan.tcl flow/common/revision.tcl $(SLICE_COMMON),$(SLICE_REVB_FROZEN_KEY) $(PNR_TOOL) B)
SLICE_REVB_PDN_KEY := $(call stage_key,flow/slice/pdn.tcl $(SLICE_COMMON),$(SLICE_REVB_FLOORPLAN_KEY) $(PNR_TOOL))
SLICE_REVB_PLACE_KEY := $(call stage_key,flow/slice/place.tcl flow/common/scan.tcl flow/common/revision.tcl constraints/harq_slice.sdc $(SLICE_COMMON),$(SLICE_REVB_PDN_KEY) $(PNR_TOOL))
SLICE_REVB_CTS_KEY := $(call stage_key,flow/slice/cts.tcl $(SLICE_LATE),$(SLICE_REVB_PLACE_KEY) $(PNR_TOOL))
SLICE_REVB_GRT_KEY := $(call stage_key,flow/slice/grt.tcl $(SLICE_LATE),$(SLICE_REVB_CTS_KEY) $(PNR_TOOL))
SLICE_REVB_ROUTE_KEY := $(call stage_key,flow/slice/route.tcl $(SLICE_LATE),$(SLICE_REVB_GRT_KEY) $(PNR_TOOL))
SLICE_REVB_FINAL_KEY := $(call stage_key,flow/common/final.tcl $(SLICE_LATE),$(SLICE_REVB_ROUTE_KEY) $(PNR_TOOL))
SLICE_REVB_GDS_KEY := $(call stage_key,flow/common/gds.py,$(SLICE_REVB_FINAL_KEY))
SLICE_REVB_ABSTRACT_KEY := $(call stage_key,flow/common/abstract.tcl constraints/harq_slice.sdc $(SLICE_COMMON),$(SLICE_REVB_FINAL_KEY) $(PNR_TOOL))

.PHONY: slice-revb-frozen slice-revb-floorplan slice-revb-pdn slice-revb-place slice-revb-cts slice-revb-grt \
  slice-revb-route slice-revb-final slice-revb-abstract
slice-revb-frozen: $(SLICE_REVB)/stamps/frozen.$(SLICE_REVB_FROZEN_KEY)
slice-revb-floorplan: $(SLICE_REVB)/stamps/floorplan.$(SLICE_REVB_FLOORPLAN_KEY)
slice-revb-pdn: $(SLICE_REVB)/stamps/pdn.$(SLICE_REVB_PDN_KEY)
slice-revb-place: $(SLICE_REVB)/stamps/place.$(SLICE_REVB_PLACE_KEY)
slice-revb-cts: $(SLICE_REVB)/stamps/cts.$(SLICE_REVB_CTS_KEY)
slice-revb-grt: $(SLICE_REVB)/stamps/grt.$(SLICE_REVB_GRT_KEY)
slice-revb-route: $(SLICE_REVB)/stamps/route.$(SLICE_REVB_ROUTE_KEY)
slice-revb-final: $(SLICE_REVB)/stamps/gds.$(SLICE_REVB_GDS_KEY)
slice-revb-abstract: $(SLICE_REVB)/stamps/abstract.$(SLICE_REVB_ABSTRACT_KEY)

$(SLICE_REVB)/stamps/frozen.$(SLICE_REVB_FROZEN_KEY): $(SLICE)/stamps/final.$(SLICE_FINAL_KEY)
	$(call run_step,frozen,harq_slice B,FLOW_BUILD=$(SLICE) FLOW_LEVEL=slice FLOW_STAGE=final \
	  FLOW_FROZEN=$(SLICE_REVB)/frozen.tcl FLOW_NETLIST=$(SLICE_REVB)/frozen.v $(PNR) flow/common/frozen.tcl)
	$(call stamp,frozen)
	@grep "^frozen: " $(SLICE_REVB)/frozen.log

$(SLICE_REVB)/stamps/floorplan.$(SLICE_REVB_FLOORPLAN_KEY): $(SLICE_REVB)/stamps/frozen.$(SLICE_REVB_FROZEN_KEY)
	$(call run_step,floorplan,harq_slice B,$(SLICE_REVB_ENV) $(PNR) flow/slice/floorplan.tcl)
	$(call stamp,floorplan)

$(SLICE_REVB)/stamps/pdn.$(SLICE_REVB_PDN_KEY): $(SLICE_REVB)/stamps/floorplan.$(SLICE_REVB_FLOORPLAN_KEY)
	$(call run_step,pdn,harq_slice B,$(SLICE_REVB_ENV) $(PNR) flow/slice/pdn.tcl)
	$(call stamp,pdn)

$(SLICE_REVB)/stamps/place.$(SLICE_REVB_PLACE_KEY): $(SLICE_REVB)/stamps/pdn.$(SLICE_REVB_PDN_KEY)
	$(call run_step,place,harq_slice B,$(SLICE_REVB_ENV) $(PNR) flow/slice/place.tcl)
	$(call stamp,place)
	@grep "^worst slack\|^tns\|^Design area" $(SLICE_REVB)/place.log

$(SLICE_REVB)/stamps/cts.$(SLICE_REVB_CTS_KEY): $(SLICE_REVB)/stamps/place.$(SLICE_REVB_PLACE_KEY)
	$(call run_step,cts,harq_slice B,$(SLICE_REVB_ENV) $(PNR) flow/slice/cts.tcl)
	$(call stamp,cts)
	@grep "^cts \|^port registers" $(SLICE_REVB)/cts.log

$(SLICE_REVB)/stamps/grt.$(SLICE_REVB_GRT_KEY): $(SLICE_REVB)/stamps/cts.$(SLICE_REVB_CTS_KEY)
	$(call run_step,grt,harq_slice B,$(SLICE_REVB_ENV) $(PNR) flow/slice/grt.tcl)
	$(call stamp,grt)
	@grep "^grt \|GRT-9010\|GRT-9011" $(SLICE_REVB)/grt.log

# Creating $(SLICE_REVB)/route.stop ends a detailed route that has stopped converging.
$(SLICE_REVB)/stamps/route.$(SLICE_REVB_ROUTE_KEY): $(SLICE_REVB)/stamps/grt.$(SLICE_REVB_GRT_KEY)
	$(call run_step,route,harq_slice B,$(SLICE_REVB_ENV) $(PNR) flow/slice/route.tcl)
	$(call stamp,route)
	@grep "^route violations" $(SLICE_REVB)/route.log

$(SLICE_REVB)/stamps/final.$(SLICE_REVB_FINAL_KEY): $(SLICE_REVB)/stamps/route.$(SLICE_REVB_ROUTE_KEY)
	$(call run_step,final,harq_slice B,$(SLICE_REVB_ENV) FLOW_LEVEL=slice $(PNR) flow/common/final.tcl)
	$(call stamp,final)
	@grep "^final \|^port registers" $(SLICE_REVB)/final.log

$(SLICE_REVB)/stamps/gds.$(SLICE_REVB_GDS_KEY): $(SLICE_REVB)/stamps/final.$(SLICE_REVB_FINAL_KEY)
	$(call run_step,gds,harq_slice B,$(GDS) --def $(SLICE_REVB)/final.def --technology $(FLOW_PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(SLICE_LEFS) --gds $(FLOW_GDS_FILES) --allow-empty 'fakeram_*' --out $(SLICE_REVB)/final.gds)
	$(call stamp,gds)
	@tail -1 $(SLICE_REVB)/gds.log

SLICE_REVB_ABSTRACT_ENV = $(SLICE_REVB_ENV) FLOW_LEVEL=slice FLOW_STAGE=final FLOW_SPEF=$(SLICE_REVB)/final.spef
$(SLICE_REVB)/stamps/abstract.$(SLICE_REVB_ABSTRACT_KEY): $(SLICE_REVB)/stamps/final.$(SLICE_REVB_FINAL_KEY)
	$(call run_step,abstract_slow,harq_slice B,$(SLICE_REVB_ABSTRACT_ENV) FLOW_CORNER=slow $(PNR) flow/common/abstract.tcl)
	$(call run_step,abstract_fast,harq_slice B,$(SLICE_REVB_ABSTRACT_ENV) FLOW_CORNER=fast $(PNR) flow/common/abstract.tcl)
	$(call run_step,abstract_typical,harq_slice B,$(SLICE_REVB_ABSTRACT_ENV) FLOW_CORNER=typical $(PNR) flow/common/abstract.tcl)
	$(call stamp,abstract)

# The top's revision B stands on revision B's slice abstract. It takes revision A's final
# layout, or its placement with TOP_REVB_FROZEN_SOURCE=place while revision A's top has no
# final layout. The logic of a placement lacks what the later repairs rebuild, so a revision B
# built on it is for checking the stages alone.
TOP_REVB = $(BUILD)/top_revb
TOP_REVB_ENV = FLOW_REVISION=B FLOW_BUILD=$(TOP_REVB) FLOW_SLICE=$(SLICE_REVB) FLOW_HOOKS=$(PNR_HOOKS)
TOP_REVB_FROZEN_SOURCE ?= final
TOP_REVB_FROZEN_SOURCE_KEY = $(if $(filter final,$(TOP_REVB_FROZEN_SOURCE)),$(TOP_FINAL_KEY),$(TOP_PLACE_KEY))
TOP_REVB_FROZEN_KEY := $(call stage_key,flow/common/frozen.tcl flow/common/report.tcl constraints/harq_top.sdc \
  $(TOP_COMMON),$(TOP_REVB_FROZEN_SOURCE_KEY) $(PNR_TOOL))
TOP_REVB_FLOORPLAN_KEY := $(call stage_key,flow/top/floorplan.tcl flow/top/macros.tcl flow/top/regions.tcl flow/top/band.tcl flow/top/pins.tcl \
  flow/top/harq_top.pins flow/common/pins.tcl flow/common/scan.tcl $(TOP_COMMON),$(TOP_REVB_FROZEN_KEY) $(SLICE_REVB_ABSTRACT_KEY) $(PNR_TOOL) B)
TOP_REVB_PDN_KEY := $(call stage_key,flow/top/pdn.tcl $(TOP_COMMON),$(TOP_REVB_FLOORPLAN_KEY) $(PNR_TOOL))
TOP_REVB_PLACE_KEY := $(call stage_key,flow/top/place.tcl flow/top/band.tcl flow/common/scan.tcl flow/common/revision.tcl constraints/harq_top.sdc \
  $(TOP_COMMON) $(PNR_HOOKS),$(TOP_REVB_PDN_KEY) $(PNR_TOOL))
TOP_REVB_CTS_KEY := $(call stage_key,flow/top/cts.tcl $(TOP_LATE),$(TOP_REVB_PLACE_KEY) $(PNR_TOOL) hooks=$(PNR_HOOKS))
TOP_REVB_GRT_KEY := $(call stage_key,flow/top/grt.tcl $(TOP_LATE),$(TOP_REVB_CTS_KEY) $(PNR_TOOL))
TOP_REVB_ROUTE_KEY := $(call stage_key,flow/top/route.tcl $(TOP_LATE),$(TOP_REVB_GRT_KEY) $(PNR_TOOL))
TOP_REVB_ECO_KEY := $(call stage_key,flow/top/eco.tcl $(TOP_LATE),$(TOP_REVB_ROUTE_KEY) $(PNR_TOOL))
TOP_REVB_FINAL_KEY := $(call stage_key,flow/common/final.tcl $(TOP_LATE),$(TOP_REVB_ECO_KEY) $(PNR_TOOL))
TOP_REVB_GDS_KEY := $(call stage_key,flow/common/gds.py,$(TOP_REVB_FINAL_KEY) $(SLICE_REVB_GDS_KEY))

.PHONY: top-revb-frozen top-revb-floorplan top-revb-pdn top-revb-place top-revb-cts top-revb-grt top-revb-route \
  top-revb-eco top-revb-final
top-revb-frozen: $(TOP_REVB)/stamps/frozen.$(TOP_REVB_FROZEN_KEY)
top-revb-floorplan: $(TOP_REVB)/stamps/floorplan.$(TOP_REVB_FLOORPLAN_KEY)
top-revb-pdn: $(TOP_REVB)/stamps/pdn.$(TOP_REVB_PDN_KEY)
top-revb-place: $(TOP_REVB)/stamps/place.$(TOP_REVB_PLACE_KEY)
top-revb-cts: $(TOP_REVB)/stamps/cts.$(TOP_REVB_CTS_KEY)
top-revb-grt: $(TOP_REVB)/stamps/grt.$(TOP_REVB_GRT_KEY)
top-revb-route: $(TOP_REVB)/stamps/route.$(TOP_REVB_ROUTE_KEY)
top-revb-eco: $(TOP_REVB)/stamps/eco.$(TOP_REVB_ECO_KEY)
top-revb-final: $(TOP_REVB)/stamps/gds.$(TOP_REVB_GDS_KEY)

$(TOP_REVB)/stamps/frozen.$(TOP_REVB_FROZEN_KEY): $(TOP)/stamps/$(TOP_REVB_FROZEN_SOURCE).$(TOP_REVB_FROZEN_SOURCE_KEY)
	$(call run_step,frozen,harq_top B,$(TOP_ENV) FLOW_LEVEL=top FLOW_STAGE=$(TOP_REVB_FROZEN_SOURCE) \
	  FLOW_FROZEN=$(TOP_REVB)/frozen.tcl FLOW_NETLIST=$(TOP_REVB)/frozen.v $(PNR) flow/common/frozen.tcl)
	$(call stamp,frozen)
	@grep "^frozen: " $(TOP_REVB)/frozen.log

$(TOP_REVB)/stamps/floorplan.$(TOP_REVB_FLOORPLAN_KEY): $(TOP_REVB)/stamps/frozen.$(TOP_REVB_FROZEN_KEY) \
  $(SLICE_REVB)/stamps/abstract.$(SLICE_REVB_ABSTRACT_KEY)
	$(call run_step,floorplan,harq_top B,$(TOP_REVB_ENV) $(PNR) flow/top/floorplan.tcl)
	$(call stamp,floorplan)

$(TOP_REVB)/stamps/pdn.$(TOP_REVB_PDN_KEY): $(TOP_REVB)/stamps/floorplan.$(TOP_REVB_FLOORPLAN_KEY)
	$(call run_step,pdn,harq_top B,$(TOP_REVB_ENV) $(PNR) flow/top/pdn.tcl)
	$(call stamp,pdn)

$(TOP_REVB)/stamps/place.$(TOP_REVB_PLACE_KEY): $(TOP_REVB)/stamps/pdn.$(TOP_REVB_PDN_KEY)
	$(call run_step,place,harq_top B,$(TOP_REVB_ENV) $(PNR) flow/top/place.tcl)
	$(call stamp,place)
	@grep "^worst slack\|^tns\|^Design area" $(TOP_REVB)/place.log

$(TOP_REVB)/stamps/cts.$(TOP_REVB_CTS_KEY): $(TOP_REVB)/stamps/place.$(TOP_REVB_PLACE_KEY)
	$(call run_step,cts,harq_top B,$(TOP_REVB_ENV) $(PNR) flow/top/cts.tcl)
	$(call stamp,cts)
	@grep "^cts \|^port registers" $(TOP_REVB)/cts.log

$(TOP_REVB)/stamps/grt.$(TOP_REVB_GRT_KEY): $(TOP_REVB)/stamps/cts.$(TOP_REVB_CTS_KEY)
	$(call run_step,grt,harq_top B,$(TOP_REVB_ENV) $(PNR) flow/top/grt.tcl)
	$(call stamp,grt)
	@grep "^grt \|GRT-9010\|GRT-9011" $(TOP_REVB)/grt.log

# Creating $(TOP_REVB)/route.stop ends a detailed route that has stopped converging.
$(TOP_REVB)/stamps/route.$(TOP_REVB_ROUTE_KEY): $(TOP_REVB)/stamps/grt.$(TOP_REVB_GRT_KEY)
	$(call run_step,route,harq_top B,$(TOP_REVB_ENV) $(PNR) flow/top/route.tcl)
	$(call stamp,route)
	@grep "^route violations" $(TOP_REVB)/route.log

# Creating $(TOP_REVB)/eco.stop ends the ECO's detailed route.
$(TOP_REVB)/stamps/eco.$(TOP_REVB_ECO_KEY): $(TOP_REVB)/stamps/route.$(TOP_REVB_ROUTE_KEY)
	$(call run_step,eco,harq_top B,$(TOP_REVB_ENV) $(PNR) flow/top/eco.tcl)
	$(call stamp,eco)
	@grep "^eco: [0-9]\|^eco violations" $(TOP_REVB)/eco.log

TOP_REVB_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(SYNTH_CELL_LEFS) $(KIT_LEF)/fakeram_256x64.lef $(SLICE_REVB)/harq_slice.lef
$(TOP_REVB)/stamps/final.$(TOP_REVB_FINAL_KEY): $(TOP_REVB)/stamps/eco.$(TOP_REVB_ECO_KEY)
	$(call run_step,final,harq_top B,$(TOP_REVB_ENV) FLOW_LEVEL=top FLOW_ROUTED=eco $(PNR) flow/common/final.tcl)
	$(call stamp,final)
	@grep "^final \|^port registers" $(TOP_REVB)/final.log

$(TOP_REVB)/stamps/gds.$(TOP_REVB_GDS_KEY): $(TOP_REVB)/stamps/final.$(TOP_REVB_FINAL_KEY) $(SLICE_REVB)/stamps/gds.$(SLICE_REVB_GDS_KEY)
	$(call run_step,gds,harq_top B,$(GDS) --def $(TOP_REVB)/final.def --technology $(FLOW_PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TOP_REVB_LEFS) --gds $(FLOW_GDS_FILES) $(SLICE_REVB)/final.gds --allow-empty 'fakeram_*' --out $(TOP_REVB)/final.gds)
	$(call stamp,gds)
	@tail -1 $(TOP_REVB)/gds.log

# REVISION B FLOORPLAN CHECKS
# Revision B against the floorplan targets at its own utilization limit, with its west, east
# and south pins and its macros held to revision A's places and its north pins to their order.
# The placed checks compare with revision A's floorplan, where pins and macros are set, the
# routed one with revision A's final layout.
.PHONY: slice-revb-check-floorplan slice-revb-check-final top-revb-check-floorplan top-revb-check-final \
  check-floorplan-revb-case
slice-revb-check-floorplan: slice-revb-place slice-floorplan
	python3 scripts/check_floorplan.py --level slice --revision B --def $(SLICE_REVB)/place.def \
	  --settings flow/slice/settings.tcl --reference $(SLICE)/floorplan.def

slice-revb-check-final: slice-revb-final
	python3 scripts/check_floorplan.py --level slice --revision B --def $(SLICE_REVB)/final.def \
	  --settings flow/slice/settings.tcl --reference $(SLICE)/final.def

top-revb-check-floorplan: top-revb-place top-floorplan
	python3 scripts/check_floorplan.py --level top --revision B --def $(TOP_REVB)/place.def \
	  --settings flow/top/settings.tcl --lef $(SLICE_REVB)/harq_slice.lef --reference $(TOP)/floorplan.def

top-revb-check-final: top-revb-final
	python3 scripts/check_floorplan.py --level top --revision B --def $(TOP_REVB)/final.def \
	  --settings flow/top/settings.tcl --lef $(SLICE_REVB)/harq_slice.lef --reference $(TOP)/final.def

# The check must catch a south pin of the slice moved by 0.288 um, and two north pins of the
# top in each other's places.
check-floorplan-revb-case:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py --level slice --revision B --def tests/cases/floorplan/slice_revb_moved_pin.def \
	  --reference tests/cases/floorplan/slice_revb_reference.def --settings flow/slice/settings.tcl \
	  > $(BUILD)/check_floorplan_revb_case.log; then \
	  echo "check-floorplan-revb-case: the moved pin was not caught"; exit 1; fi
	@grep -q "^FAIL pin moved: rd_credit is at (80.763, 0.144) um on M5, at (80.475, 0.144) um on M5 in revision A" \
	  $(BUILD)/check_floorplan_revb_case.log || \
	  (cat $(BUILD)/check_floorplan_revb_case.log; echo "check-floorplan-revb-case: failed for another reason"; exit 1)
	@if python3 scripts/check_floorplan.py --level top --revision B --def tests/cases/floorplan/top_revb_swapped_north.def \
	  --reference tests/cases/floorplan/top_revb_reference.def --settings flow/top/settings.tcl \
	  > $(BUILD)/check_floorplan_revb_case.log; then \
	  echo "check-floorplan-revb-case: the swapped north pins were not caught"; exit 1; fi
	@grep -q "^FAIL pin order: the north edge has spill_data\[1\] where revision A has spill_data\[0\]" \
	  $(BUILD)/check_floorplan_revb_case.log || \
	  (cat $(BUILD)/check_floorplan_revb_case.log; echo "check-floorplan-revb-case: failed for another reason"; exit 1)
	@echo "check-floorplan-revb-case: the moved pin and the swapped north pins are caught"
