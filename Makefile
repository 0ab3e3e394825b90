.DEFAULT_GOAL := help
PYTHON ?= python3
BUILD ?= build

include flow/flow.mk

.PHONY: help model test-ref cases check-cases bench signoff-function signoff-early ci

help:
	@echo "make ci                 the landing checks (what CI runs)"
	@echo "make model              the Murphi models of the messages and of a bank"
	@echo "make test-ref           unit tests of the reference model"
	@echo "make cases              regenerate tests/cases from the reference model"
	@echo "make bench              every bench run on the RTL"
	@echo "make slice-place        the slice from synthesis to placement"
	@echo "make top-place          the top from synthesis to placement"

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

# SIGN-OFF, FUNCTION GROUP
# A run that ends in SIGNOFF FAIL exits 1; OPEN and PARTIAL, with every miss listed, exit 0.
LEVEL ?= harq_top
FUNCTION_CHECKS ?= lock,design,bench,mutants
signoff-function:
	signoff run signoff/$(LEVEL).toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff_function/$(LEVEL)

# SIGN-OFF, EARLY
EARLY_DEF_harq_slice = $(BUILD)/slice/place.def
EARLY_DEF_harq_top = $(BUILD)/top/place.def
signoff-early:
	signoff run signoff/$(LEVEL).toml --early $(EARLY_DEF_$(LEVEL)) --out $(BUILD)/signoff_early/$(LEVEL)

ci:
	scripts/ci.sh
