# ----------------------------------------------------------------------------
# tools.mk : tool commands, synthesis and equivalence rules
# ----------------------------------------------------------------------------

# ============================================================================
# Tool commands for the other flows
# ============================================================================

# laypnr writes its own log beside the rule's target (4_place.odb gives
# 4_place.run.log), which leaves NAME.log free for a redirected output
PNR_THREADS ?= 4
PNR_LOG      = $(basename $@).run.log
PNR          = laypnr -threads $(PNR_THREADS) -no_splash -exit -log $(PNR_LOG)

SIM          = poppy sim
SIM_VERILATE = poppy verilate

# Warnings that a strict reading of constraints lets pass, by message. The
# router warns when case analysis reaches the pins of a timing view, whose
# inner gates it cannot follow, which says nothing of the constraint itself.
SDC_ACCEPTED_WARNINGS := STA-3793
export SDC_ACCEPTED_WARNINGS

# ============================================================================
# Libraries
# ============================================================================

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow corner in three flavours, then the macros, because the first library
# sets the units
CELL_LIBS  := $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS := $(addprefix $(ASAP7_LIB_DIR)/,fakeram_256x128.lib fakeram7_64x256.lib fakeram7_64x28.lib)
SYNTH_LIBS := $(CELL_LIBS) $(MACRO_LIBS)

# ============================================================================
# Sources
# ============================================================================

COMMON_RTL := rtl/mix_pkg.sv $(sort $(wildcard rtl/common/*.sv))
SLICE_RTL  := $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL    := $(COMMON_RTL) $(sort $(wildcard rtl/spine/*.sv)) rtl/slice/mix_slice.sv rtl/mix_engine.sv

# ============================================================================
# Synthesis
# ============================================================================

# A slice built with other parameters (SLICE_PARAMETERS=NUM_MULTS=3) goes
# to a folder of its own, such as build/mix_slice/synth_NUM_MULTS3
SYNTH_THREADS    ?= 4
SLICE_PARAMETERS ?=
SLICE_VARIANT     = $(if $(SLICE_PARAMETERS),_$(subst =,,$(subst $() ,_,$(strip $(SLICE_PARAMETERS)))))
SLICE_SYNTH_DIR  ?= build/mix_slice/synth$(SLICE_VARIANT)
TOP_SYNTH_DIR    ?= build/mix_engine/synth

.PHONY: synth-slice synth-top
synth-slice: $(SLICE_SYNTH_DIR)/mix_slice.v
synth-top: $(TOP_SYNTH_DIR)/mix_engine.v

# Arguments: top, sources, constraints, parameters, black boxes, scope of
# the units that the cell report counts
synthesis_env = SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_DIR=$(@D) \
                SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_PARAMETERS="$(4)" SYNTH_BLACKBOXES="$(5)" \
                SYNTH_UNIT_SCOPE=$(6) SYNTH_THREADS=$(SYNTH_THREADS)

SLICE_SYNTH_ENV = $(call synthesis_env,mix_slice,$(SLICE_RTL),constraints/mix_slice.sdc,$(SLICE_PARAMETERS),,)
TOP_SYNTH_ENV   = $(call synthesis_env,mix_engine,$(TOP_RTL),constraints/mix_engine.sdc,,mix_slice,u_spine)

# Arguments: design and parameters as the log names them, environment
define synthesize
	@mkdir -p $(@D)
	@echo "gatesyn: $(1) -> $@"
	@$(2) gatesyn tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log
	@cat $(@D)/units.rpt
endef

# The signature sits in the synthesis folder, so SYNTH_DIR is the same in
# both rules
$(SLICE_SYNTH_DIR)/.synth.inputs: $(SLICE_RTL) constraints/mix_slice.sdc tools/synth.tcl FORCE
	+@$(call inputs_signature,$(SLICE_SYNTH_ENV))

$(SLICE_SYNTH_DIR)/mix_slice.v: $(SLICE_SYNTH_DIR)/.synth.inputs
	$(call synthesize,mix_slice $(SLICE_PARAMETERS),$(SLICE_SYNTH_ENV))

$(TOP_SYNTH_DIR)/.synth.inputs: $(TOP_RTL) constraints/mix_engine.sdc tools/synth.tcl FORCE
	+@$(call inputs_signature,$(TOP_SYNTH_ENV))

$(TOP_SYNTH_DIR)/mix_engine.v: $(TOP_SYNTH_DIR)/.synth.inputs
	$(call synthesize,mix_engine,$(TOP_SYNTH_ENV))

# ============================================================================
# Equivalence
# ============================================================================

# eqcheck refuses paths through the build link and inputs in its working
# folder, so each job runs in the real folder with its inputs in in/
BUILD_REAL  = $(realpath build)
EQ_WALL_S  ?= 3600
EQ_THREADS ?= 4

# Arguments: design, run name, netlist, synthesis stages, held inputs
# (PORT=VALUE), outputs to remove, cells to ignore
define eqcheck
	@echo "eqcheck: $(3) against the RTL of $(1) in $(BUILD_REAL)/$(1)/eqcheck/$(2)"
	@rm -rf $(BUILD_REAL)/$(1)/eqcheck/$(2) && mkdir -p $(BUILD_REAL)/$(1)/eqcheck/$(2)/in
	@gatesyn ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  $(if $(filter mix_engine,$(1)),--blackbox mix_slice $(TOP_RTL),$(addprefix -G ,$(SLICE_PARAMETERS)) $(SLICE_RTL)) \
	  $(addprefix --remove-port ,$(6)) --findings $(BUILD_REAL)/$(1)/eqcheck/$(2)/in/ref.found \
	  -o $(BUILD_REAL)/$(1)/eqcheck/$(2)/in/ref.v > $(BUILD_REAL)/$(1)/eqcheck/$(2)/ref.log 2>&1 \
	  || { tail $(BUILD_REAL)/$(1)/eqcheck/$(2)/ref.log; exit 1; }
	@tools/eqcheck/drop_ports.sh $(3) $(BUILD_REAL)/$(1)/eqcheck/$(2)/in/net.v $(6)
	@$(if $(wildcard $(4)),cp -r $(4) $(BUILD_REAL)/$(1)/eqcheck/$(2)/in/stages)
	@tools/eqcheck/job.sh $(1) "$(SYNTH_LIBS)" "$(5)" "$(7)" $(EQ_WALL_S) $(EQ_THREADS) \
	  $(if $(wildcard $(4)),in/stages) > $(BUILD_REAL)/$(1)/eqcheck/$(2)/job.yaml
	@cd $(BUILD_REAL)/$(1)/eqcheck/$(2) && \
	  /usr/bin/time -f '%e s wall, %M kB peak' -o time.txt eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h Verdict run.log; cat time.txt; exit $$status
endef

.PHONY: eqcheck-slice eqcheck-top eqcheck-netlist
eqcheck-slice: $(SLICE_SYNTH_DIR)/mix_slice.v
	$(call eqcheck,mix_slice,synth$(SLICE_VARIANT),$<,$(SLICE_SYNTH_DIR)/stages,,,)

eqcheck-top: $(TOP_SYNTH_DIR)/mix_engine.v
	$(call eqcheck,mix_engine,synth,$<,$(TOP_SYNTH_DIR)/stages,,,)

# A later netlist of either level, for example the placed slice with its
# scan chains:
#   make eqcheck-netlist EQ_DESIGN=mix_slice EQ_NAME=place \
#        EQ_NETLIST=build/mix_slice/pnr/4_place.v EQ_HOLD=scan_en=0 \
#        EQ_REMOVE=scan_out
EQ_DESIGN ?= mix_slice
EQ_NAME   ?= later
EQ_STAGES ?= build/$(EQ_DESIGN)/synth/stages

eqcheck-netlist:
	$(if $(EQ_NETLIST),,$(error EQ_NETLIST must name the netlist to check))
	$(call eqcheck,$(EQ_DESIGN),$(EQ_NAME),$(EQ_NETLIST),$(EQ_STAGES),$(EQ_HOLD),$(EQ_REMOVE),$(EQ_IGNORE))

# Tool-neutral names for the rest of the build
.PHONY: equivalence-netlist
equivalence-netlist: eqcheck-netlist
