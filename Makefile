# ----------------------------------------------------------------------------
# Makefile : build, check and sign off the mixing engine
# ----------------------------------------------------------------------------
BUILD ?= build
SHELL := /bin/bash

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

# ============================================================================
# Continuous integration
# ============================================================================
# Function, coverage and mutants on the RTL, the slice's bench and its
# planted fault, the slice through global placement with its scan chains,
# equivalence of that netlist, early sign-off of both levels, and the
# floorplan and flow checks, each seen to fail on a bad input. The RTL checks and the layout steps share no file,
# so .ci/run makes them side by side.

SIGNOFF_OUT := $(BUILD)/signoff
SLICE_PNR   ?= $(BUILD)/mix_slice/pnr

.PHONY: ci-model ci-function ci-slice-function ci-memory-draw ci-gate-draw ci-slice ci-equivalence ci-early ci-floorplan
ci: ci-model ci-function ci-slice-function ci-memory-draw ci-gate-draw ci-slice ci-equivalence ci-early ci-floorplan
	@echo "ci: all steps passed"

ci-model:
	python3 -m unittest discover -s model -p 'test_*.py'
	python3 model/make_cases.py --out $(BUILD)/cases
	diff -r -q $(BUILD)/cases tests/cases

ci-function:
	signoff run signoff/mix_engine.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_function

# The slice's bench and its planted faults
ci-slice-function:
	signoff run signoff/mix_slice.toml --only lock,design,bench,faults --out $(SIGNOFF_OUT)/ci_slice_function

ci-memory-draw:
	signoff run signoff/mix_engine_memory_draw.toml --only design,mutants --out $(SIGNOFF_OUT)/memory_draw

ci-gate-draw:
	signoff run signoff/mix_engine_gate_draw.toml --only design,mutants --out $(SIGNOFF_OUT)/gate_draw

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

.PHONY: signoff signoff-slice signoff-top
signoff: signoff-slice signoff-top
	$(MAKE) checks
	@echo "signoff: both levels and the project's checks have run"

# SIGNOFF_FLAGS=--record adds each level's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-slice: synth-slice slice_backend
	signoff run signoff/mix_slice.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mix_slice

signoff-top: signoff-slice synth-top top_backend
	signoff run signoff/mix_engine.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mix_engine

clean:
	rm -rf $(BUILD)/*

# Print a make variable
print-%:
	@echo '$($*)'
-include scripts/checks.mk
-include flow/handoff.mk
