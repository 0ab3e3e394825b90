# HAND-OFF
# Each level of each revision is handed off from its final databases, in a folder of its own
# under HANDOFF: GDS, LEF, Liberty a corner, the routed netlist, SPEF a corner, the SDC of each
# mode, the pin-order file and the sign-off configuration. The slice's LEF and Liberty views
# are copies of its abstract stage's files, the views that the top was built on and that the
# top's sign-off reads. The top's are written here, one session a corner, on the slice views
# of the same hand-off. Nothing in the folder is committed.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_SCRIPT = flow/common/handoff.tcl

# The extraction rules have one corner, so each corner's SPEF is the same extraction.
handoff_spef = $(HANDOFF_CORNERS:%=$(1)/$(2)_%.spef)
handoff_lib = $(HANDOFF_CORNERS:%=$(1)/$(2)_%.lib)
handoff_sdc = $(HANDOFF_MODES:%=$(1)/$(2)_%.sdc)
handoff_files = $(1)/$(2).gds $(1)/$(2).lef $(call handoff_lib,$(1),$(2)) $(1)/$(2).v $(call handoff_spef,$(1),$(2)) \
  $(call handoff_sdc,$(1),$(2)) $(1)/$(2).pins $(3:%=$(1)/signoff/%)

# One session of flow/common/handoff.tcl: level, folder, log name, then its own variables.
define handoff_session
	@mkdir -p $(HANDOFF_LOGS) $(2)
	@echo "handoff: $(3)"
	@FLOW_LEVEL=$(1) FLOW_HANDOFF=$(2) $(4) $(PNR) $(HANDOFF_SCRIPT) > $(HANDOFF_LOGS)/$(3).log 2>&1 || \
	  (tail -20 $(HANDOFF_LOGS)/$(3).log; exit 1)
endef

define handoff_copy
	@mkdir -p $(@D)
	cp $(1) $@.part
	@mv $@.part $@
endef

# LEVEL RULES
# Revision, level, design, the level's build, its final stamp, the slice views that the
# level's sessions read (none at the slice), the flow's environment of the level, its
# sign-off files and its GDS stamp.
define handoff_level
HANDOFF_$(1)_$(2) = $(HANDOFF)/$(1)/$(3)
HANDOFF_FILES += $$(call handoff_files,$$(HANDOFF_$(1)_$(2)),$(3),$(8))

$$(HANDOFF_$(1)_$(2))/$(3).gds: $(9)
	$$(call handoff_copy,$(4)/final.gds)

$$(HANDOFF_$(1)_$(2))/$(3).v: $(5)
	$$(call handoff_copy,$(4)/final.v)

$$(call handoff_spef,$$(HANDOFF_$(1)_$(2)),$(3)): $(5)
	$$(call handoff_copy,$(4)/final.spef)

$$(HANDOFF_$(1)_$(2))/$(3)_%.sdc: $(5) $(6) $(HANDOFF_SCRIPT) constraints/$(3).sdc
	$$(call handoff_session,$(2),$$(@D),$(1)_$(3)_$$*,FLOW_BUILD=$(4) $(7) FLOW_VIEW=constraints FLOW_MODE=$$*)

$$(HANDOFF_$(1)_$(2))/$(3).pins: flow/$(2)/$(3).pins
	$$(call handoff_copy,$$<)

$$(HANDOFF_$(1)_$(2))/signoff/%.toml: signoff/%.toml
	$$(call handoff_copy,$$<)
endef

# The slice's views are its abstract stage's, which must come from its final database.
define handoff_slice_views
$$(HANDOFF_$(1)_slice)/harq_slice.lef: $(3)
	@test "$(2)" = final || (echo "handoff: revision $(1)'s slice views come from its $(2) database"; exit 1)
	$$(call handoff_copy,$(4)/harq_slice.lef)

$$(HANDOFF_$(1)_slice)/harq_slice_%.lib: $(3)
	@test "$(2)" = final || (echo "handoff: revision $(1)'s slice views come from its $(2) database"; exit 1)
	$$(call handoff_copy,$(4)/harq_slice_$$*.lib)
endef

# The top's LEF is written in its slow corner's session.
define handoff_top_views
$$(HANDOFF_$(1)_top)/harq_top_%.lib: $(3) $(4) $(HANDOFF_SCRIPT) constraints/harq_top.sdc
	$$(call handoff_session,top,$$(@D),$(1)_harq_top_$$*,FLOW_BUILD=$(2) $(5) FLOW_VIEW=timing FLOW_CORNER=$$*)

$$(HANDOFF_$(1)_top)/harq_top.lef: $$(HANDOFF_$(1)_top)/harq_top_slow.lib
	@test -s $$@
endef

HANDOFF_SLICE_VIEWS_A = $(HANDOFF)/A/harq_slice/harq_slice.lef $(call handoff_lib,$(HANDOFF)/A/harq_slice,harq_slice)
HANDOFF_SLICE_VIEWS_B = $(HANDOFF)/B/harq_slice/harq_slice.lef $(call handoff_lib,$(HANDOFF)/B/harq_slice,harq_slice)

$(eval $(call handoff_level,A,slice,harq_slice,$(SLICE),$(SLICE)/stamps/final.$(SLICE_FINAL_KEY),,,harq_slice.toml harq_slice.limits.toml,\
  $(SLICE)/stamps/gds.$(SLICE_GDS_KEY)))
$(eval $(call handoff_slice_views,A,$(SLICE_ABSTRACT_SOURCE),$(SLICE)/stamps/abstract.$(SLICE_ABSTRACT_KEY),$(SLICE)))
$(eval $(call handoff_level,A,top,harq_top,$(TOP),$(TOP)/stamps/final.$(TOP_FINAL_KEY),$(HANDOFF_SLICE_VIEWS_A),\
  FLOW_SLICE=$(HANDOFF)/A/harq_slice,harq_top.toml harq_top.limits.toml,$(TOP)/stamps/gds.$(TOP_GDS_KEY)))
$(eval $(call handoff_top_views,A,$(TOP),$(TOP)/stamps/final.$(TOP_FINAL_KEY),$(HANDOFF_SLICE_VIEWS_A),\
  FLOW_SLICE=$(HANDOFF)/A/harq_slice))

$(eval $(call handoff_level,B,slice,harq_slice,$(SLICE_REVB),$(SLICE_REVB)/stamps/final.$(SLICE_REVB_FINAL_KEY),,\
  FLOW_REVISION=B,harq_slice_revb.toml harq_slice.limits.toml,$(SLICE_REVB)/stamps/gds.$(SLICE_REVB_GDS_KEY)))
$(eval $(call handoff_slice_views,B,final,$(SLICE_REVB)/stamps/abstract.$(SLICE_REVB_ABSTRACT_KEY),$(SLICE_REVB)))
$(eval $(call handoff_level,B,top,harq_top,$(TOP_REVB),$(TOP_REVB)/stamps/final.$(TOP_REVB_FINAL_KEY),$(HANDOFF_SLICE_VIEWS_B),\
  FLOW_REVISION=B FLOW_SLICE=$(HANDOFF)/B/harq_slice,harq_top_revb.toml harq_top.limits.toml,\
  $(TOP_REVB)/stamps/gds.$(TOP_REVB_GDS_KEY)))
$(eval $(call handoff_top_views,B,$(TOP_REVB),$(TOP_REVB)/stamps/final.$(TOP_REVB_FINAL_KEY),$(HANDOFF_SLICE_VIEWS_B),\
  FLOW_REVISION=B FLOW_SLICE=$(HANDOFF)/B/harq_slice))

# MANIFEST
# The manifest ties each file to the stage and key that made it and to what it rests on. It
# also holds the slice's views in the hand-off to the files that the top's sign-off and the
# flat timing read, byte for byte.
HANDOFF_COMMIT = $(shell git rev-parse HEAD 2>/dev/null)
HANDOFF_DIRTY = $(shell git status --porcelain --untracked-files=no 2>/dev/null | wc -l)
handoff_manifest = $(PYTHON) scripts/handoff_manifest.py --handoff $(1) --build $(BUILD) --platform $(FLOW_PLATFORM_DIR) \
  --commit "$(HANDOFF_COMMIT)" --changed-files $(HANDOFF_DIRTY) \
  --level A,slice,$(SLICE),final=$(SLICE_FINAL_KEY),gds=$(SLICE_GDS_KEY),abstract=$(SLICE_ABSTRACT_KEY) \
  --level A,top,$(TOP),final=$(TOP_FINAL_KEY),gds=$(TOP_GDS_KEY) \
  --level B,slice,$(SLICE_REVB),final=$(SLICE_REVB_FINAL_KEY),gds=$(SLICE_REVB_GDS_KEY),abstract=$(SLICE_REVB_ABSTRACT_KEY) \
  --level B,top,$(TOP_REVB),final=$(TOP_REVB_FINAL_KEY),gds=$(TOP_REVB_GDS_KEY) \
  --top-signoff A,signoff/harq_top.toml --top-signoff B,signoff/harq_top_revb.toml \
  --flat-slice A,$(FLAT_SLICE) --flat-slice B,$(FLAT_SLICE_REVB)

.PHONY: handoff handoff-case
handoff: $(HANDOFF)/manifest.json

$(HANDOFF)/manifest.json: $(HANDOFF_FILES) scripts/handoff_manifest.py
	$(call handoff_manifest,$(HANDOFF))

# The writer must stop on a file missing from the hand-off. The case is a copy of the
# hand-off, made of links, without revision A's fast top view.
HANDOFF_CASE = $(HANDOFF)_case
handoff-case: $(HANDOFF)/manifest.json
	@rm -rf $(HANDOFF_CASE)
	@cp -rs $(abspath $(HANDOFF)) $(HANDOFF_CASE)
	@rm $(HANDOFF_CASE)/A/harq_top/harq_top_fast.lib $(HANDOFF_CASE)/manifest.json $(HANDOFF_CASE)/manifest.txt
	@if $(call handoff_manifest,$(HANDOFF_CASE)) > $(HANDOFF_CASE).log 2>&1; then \
	  echo "handoff-case: the missing view was not caught"; exit 1; fi
	@grep -q "^handoff manifest: missing $(HANDOFF_CASE)/A/harq_top/harq_top_fast.lib$$" $(HANDOFF_CASE).log || \
	  (cat $(HANDOFF_CASE).log; echo "handoff-case: failed for another reason"; exit 1)
	@test ! -e $(HANDOFF_CASE)/manifest.json || (echo "handoff-case: a manifest was written"; exit 1)
	@echo "handoff-case: the missing view is caught"
