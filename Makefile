# ----------------------------------------------------------------------------
# Makefile : build, check and sign off the mixing engine
# ----------------------------------------------------------------------------
BUILD ?= build
SHELL := /bin/bash

# Patched copy of the sources for release 1.4, made by eco-sources below
ECO_SRC := $(BUILD)/eco/src

.PHONY: all ci signoff clean
all: ci

# ============================================================================
# Stage signatures
# ============================================================================
# Each stage's result depends on a signature of its sources and settings,
# which is rewritten only when they change, and on the results it reads.
# Signature rules start with + so that make -n refreshes them too and lists
# only the stages that would run.

.PHONY: FORCE
FORCE:

inputs_signature = scripts/inputs_signature $@ $(filter-out FORCE,$^) -- $(1)

# Tool invocations and synthesis rules
include tools/tools.mk

# Layout stages of each level
-include flow/slice/slice.mk
-include flow/slice/backend.mk
-include flow/top/top.mk
-include flow/top/backend.mk
-include flow/top/meter.mk

# ============================================================================
# Continuous integration
# ============================================================================
# Function, coverage and mutants on the RTL, the slice through global
# placement with its scan chains, equivalence of that netlist, early
# sign-off of both levels, and the floorplan and flow checks, each seen to
# fail on a bad input.

SIGNOFF_OUT := $(BUILD)/signoff
SLICE_PNR   ?= $(BUILD)/mix_slice/pnr

.PHONY: ci-model ci-function ci-meter ci-slice ci-equivalence ci-early ci-floorplan
ci: ci-model ci-function ci-meter ci-slice ci-equivalence ci-early ci-floorplan
	@echo "ci: all steps passed"

ci-model:
	python3 -m unittest discover -s model -p 'test_*.py'
	python3 model/make_cases.py --out $(BUILD)/cases
	diff -r -q $(BUILD)/cases tests/cases
	python3 model/make_cases.py --release 1.4 --out $(BUILD)/cases_1.4 --patch $(BUILD)/cases_1.4/cases.patch
	diff -q $(BUILD)/cases_1.4/cases.patch eco/cases.patch

ci-function:
	signoff run signoff/mix_engine.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_function

# Release 1.4: the bench, coverage and mutants on the patched RTL
ci-meter: eco-sources
	signoff run signoff/mix_engine_meter.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_meter
	signoff run signoff/mix_engine_meter_draw.toml --only design,mutants --out $(SIGNOFF_OUT)/ci_meter_draw

ci-slice: synth-slice slice_stitch_checks

ci-equivalence: ci-slice
	$(MAKE) equivalence-netlist EQ_DESIGN=mix_slice EQ_NAME=stitch \
	  EQ_NETLIST=$(SLICE_PNR)/5_stitch.v EQ_HOLD=scan_en=0 EQ_REMOVE=scan_out

ci-early: ci-slice synth-top
	signoff run signoff/mix_slice.toml --early $(SLICE_PNR)/5_stitch.def --out $(SIGNOFF_OUT)/ci_early_slice
	signoff run signoff/mix_engine.toml --early $(BUILD)/mix_engine/synth/mix_engine.v --out $(SIGNOFF_OUT)/ci_early_top

ci-floorplan: ci-slice
	python3 scripts/check_floorplan.py slice $(SLICE_PNR)/5_stitch.def
	$(MAKE) slice_faults check-faults flow-faults

# The flow checks on a constraint that matches nothing
.PHONY: flow-faults
flow-faults: $(SLICE_PNR)/flow_fault.log

$(SLICE_PNR)/.flow_fault.inputs: flow/slice/stitch_checks.tcl flow/common/flow_checks.tcl \
                                 tests/faults/flow_checks_unmatched.sdc FORCE
	+@$(call inputs_signature,$(SLICE_SETTINGS))

$(SLICE_PNR)/flow_fault.log: $(SLICE_PNR)/5_stitch.odb $(SLICE_PNR)/.flow_fault.inputs
	@if $(SLICE_ENV) SDC_FILE=tests/faults/flow_checks_unmatched.sdc CHECKS_NETLIST=$(SLICE_PNR)/flow_fault.v \
	    $(PNR) flow/slice/stitch_checks.tcl > $@.tmp 2>&1; then \
	  echo "flow-faults: the flow checks passed a constraint that matches nothing"; exit 1; \
	elif grep -q "FLOW-CHECK sdc:.*no_such_port" $@.tmp; then \
	  mv $@.tmp $@; echo "flow-faults: the flow checks stop on a constraint that matches nothing"; \
	else \
	  tail -5 $@.tmp; echo "flow-faults: the flow checks failed for another reason"; exit 1; \
	fi

# ============================================================================
# Sign-off
# ============================================================================
# Both levels to GDS, the slice's whole sign-off before the top's (the top
# judges the slice's run), then the project's own checks. One whole
# sign-off at a time, because each takes tens of gigabytes.

.PHONY: signoff signoff-slice signoff-top signoff-meter
signoff: signoff-slice signoff-top signoff-meter
	$(MAKE) checks
	$(MAKE) checks-meter
	@echo "signoff: both levels, the meter ECO and the project's checks have run"

# SIGNOFF_FLAGS=--record adds each level's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-slice: synth-slice slice_backend
	signoff run signoff/mix_slice.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mix_slice

signoff-top: signoff-slice synth-top top_backend
	signoff run signoff/mix_engine.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mix_engine

# Release 1.4: the meter ECO on release 1.3's routed top
signoff-meter: signoff-top synth-meter meter_layout
	signoff run signoff/mix_engine_meter.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mix_engine_meter

# ============================================================================
# Release 1.4 sources
# ============================================================================
# The meter change of release 1.4 is a patch on the frozen RTL, testbench
# and cases. The patches in eco/ are applied to a copy, so that rtl/, tb/
# and tests/cases/ stay as release 1.3 has them and still rebuild its
# layouts.

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FROZEN  := $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tb/*/*.sv tests/cases/*))

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/.applied

$(ECO_SRC)/.inputs: $(ECO_FROZEN) $(ECO_PATCHES) FORCE
	+@$(call inputs_signature,ECO_PATCHES="$(ECO_PATCHES)")

$(ECO_SRC)/.applied: $(ECO_SRC)/.inputs
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests
	@mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@
	@echo "eco-sources: $(notdir $(ECO_PATCHES)) applied in $(ECO_SRC)"

clean:
	rm -rf $(BUILD)/*

# Print a make variable
print-%:
	@echo '$($*)'
-include scripts/checks.mk
-include flow/handoff.mk
