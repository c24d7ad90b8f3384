# ----------------------------------------------------------------------------
# handoff.mk : hand-off views of both levels for integration
# ----------------------------------------------------------------------------
# Follows the layout includes and checks.mk, whose settings it uses. The
# views take each routed database as it stands: they depend on the files
# that no rule names (6_final.odb, .v and .spef), so handing off never
# rebuilds a layout.

HANDOFF          ?= $(BUILD)/handoff

HANDOFF_TOP_PNR  ?= $(TOP_PNR)
HANDOFF_LOGS      = $(HANDOFF)/logs
HANDOFF_CORNERS  := SS TT FF

HANDOFF_SDC := $(addprefix $(HANDOFF)/sdc/,mix_engine.sdc mix_engine_shift.sdc mix_slice.sdc mix_slice_shift.sdc)
HANDOFF_VIEWS := $(HANDOFF)/gds/mix_engine.gds $(HANDOFF)/gds/mix_slice.gds \
                 $(HANDOFF)/lef/mix_engine.lef $(HANDOFF)/lef/mix_slice.lef $(HANDOFF)/lef/base_check.txt \
                 $(foreach level,mix_engine mix_slice, \
                   $(HANDOFF)/netlist/$(level).v $(HANDOFF)/spares/$(level).csv \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$(level)/$(corner).spef)) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/mix_slice_$(corner).lib \
                   $(foreach mode,$(ENGINE_VIEW_MODES),$(HANDOFF)/lib/mix_engine_$(mode)_$(corner).lib)) \
                 $(HANDOFF_SDC) $(HANDOFF)/timing/sdc_check.txt $(HANDOFF)/timing/summary.txt \
                 $(HANDOFF)/timing/view_check.txt $(HANDOFF)/doc/slice_pins.rst

# Written with the flat timing's summary
HANDOFF_REPORTS := $(foreach mode,func shift,$(foreach corner,SS FF,$(HANDOFF)/timing/$(mode)_$(corner).rpt))

# Each session logs to logs/, named after its view (lib_mix_slice_SS)
handoff_log = $(HANDOFF_LOGS)/$(subst /,_,$(patsubst $(HANDOFF)/%,%,$(basename $@)))
$(HANDOFF)/%: PNR_LOG = $(handoff_log).run.log

handoff_session = @mkdir -p $(@D) $(HANDOFF_LOGS); echo "$(HANDOFF): $(patsubst $(HANDOFF)/%,%,$@)"; \
                  $(1) $(PNR) $(2) > $(handoff_log).log 2>&1 || { tail -n 25 $(handoff_log).log; rm -f $@; exit 1; }

.PHONY: handoff slice-pins

handoff: $(HANDOFF)/manifest.txt handoff-faults
	@grep ' WNS ' $(HANDOFF)/timing/summary.txt
	@echo "handoff: $(words $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)) files in $(HANDOFF), listed in manifest.txt"

# ============================================================================
# Layout and netlists as built
# ============================================================================

# A stream older than its database is refused rather than remade
copy_stream = @mkdir -p $(@D); test $(1)/6_final.gds -nt $(1)/6_final.odb \
              || { echo "$(1)/6_final.gds is missing or older than 6_final.odb"; exit 1; }; \
              cp $(1)/6_final.gds $@

$(HANDOFF)/gds/mix_engine.gds: $(HANDOFF_TOP_PNR)/6_final.odb
	$(call copy_stream,$(HANDOFF_TOP_PNR))

$(HANDOFF)/gds/mix_slice.gds: $(SLICE_PNR)/6_final.odb
	$(call copy_stream,$(SLICE_PNR))

$(HANDOFF)/netlist/mix_engine.v: $(HANDOFF_TOP_PNR)/6_final.v
	@mkdir -p $(@D); cp $< $@

$(HANDOFF)/netlist/mix_slice.v: $(SLICE_PNR)/6_final.v
	@mkdir -p $(@D); cp $< $@

# ============================================================================
# Parasitics
# ============================================================================

# The kit's extraction rules hold one model, so every corner takes the final
# stage's extraction, which OpenROAD makes as it does for sign-off
$(HANDOFF)/spef/mix_engine/%.spef: $(HANDOFF_TOP_PNR)/6_final.spef
	@mkdir -p $(@D); cp $< $@

$(HANDOFF)/spef/mix_slice/%.spef: $(SLICE_PNR)/6_final.spef
	@mkdir -p $(@D); cp $< $@

# ============================================================================
# Abstracts and timing views
# ============================================================================

SLICE_LIB_ENV  = RESULTS_DIR=$(SLICE_PNR) FLOW_SDC=$(SLICE_VIEWS_SDC)
ENGINE_LIB_ENV = RESULTS_DIR=$(HANDOFF_TOP_PNR)

# The cell libraries of every corner, as settings of one signature
handoff_corner_libs = $(foreach corner,$(HANDOFF_CORNERS),LIB_FILES_$(corner)="$(strip $(call $(1),$(corner)))")

# The slice abstract must be the one that the engine was placed with
$(HANDOFF)/lef/.mix_slice.inputs: $(SLICE_FLOW)/views.tcl FORCE
	+@$(call inputs_signature,RESULTS_DIR=$(SLICE_PNR) SLICE_ABSTRACT=$(SLICE_ABSTRACT) PNR_THREADS=$(PNR_THREADS))

$(HANDOFF)/lef/mix_slice.lef: $(SLICE_PNR)/6_final.odb $(HANDOFF)/lef/.mix_slice.inputs
	$(call handoff_session,VIEW=LEF RESULTS_DIR=$(SLICE_PNR) VIEWS_DIR=$(@D),$(SLICE_FLOW)/views.tcl)
	@cmp -s $@ $(SLICE_ABSTRACT) \
	  || { echo "$@ differs from $(SLICE_ABSTRACT), with which the engine was placed"; rm -f $@; exit 1; }

# One corner a session, because with several loaded the fast view takes the
# slow delays
$(HANDOFF)/lib/.mix_slice.inputs: $(SLICE_FLOW)/views.tcl $(SLICE_VIEWS_SDC) $(SLICE_SDC) FORCE
	+@$(call inputs_signature,$(SLICE_LIB_ENV) $(call handoff_corner_libs,slice_corner_libs) PNR_THREADS=$(PNR_THREADS))

$(HANDOFF)/lib/mix_slice_%.lib: $(SLICE_PNR)/6_final.odb $(HANDOFF)/lib/.mix_slice.inputs
	$(call handoff_session,VIEW=$* VIEWS_DIR=$(@D) $(SLICE_LIB_ENV) \
	  LIB_FILES_$*="$(strip $(call slice_corner_libs,$*))",$(SLICE_FLOW)/views.tcl)

$(HANDOFF)/lef/.mix_engine.inputs: $(TOP_FLOW)/views.tcl FORCE
	+@$(call inputs_signature,RESULTS_DIR=$(HANDOFF_TOP_PNR) PNR_THREADS=$(PNR_THREADS))

$(HANDOFF)/lef/mix_engine.lef: $(HANDOFF_TOP_PNR)/6_final.odb $(HANDOFF)/lef/.mix_engine.inputs
	$(call handoff_session,VIEW=LEF RESULTS_DIR=$(HANDOFF_TOP_PNR) VIEWS_DIR=$(@D),$(TOP_FLOW)/views.tcl)

# Both levels keep release 1.3's abstracts, pins and pin order, pin by pin,
# against the tables in flow/base written from release 1.3's abstracts
$(HANDOFF)/lef/base_check.txt: $(HANDOFF)/lef/mix_engine.lef $(HANDOFF)/lef/mix_slice.lef \
                               flow/base/mix_engine.pins flow/base/mix_slice.pins scripts/compare_lef.py
	@rm -f $@.tmp; for level in mix_engine mix_slice; do \
	  $(PYTHON) scripts/compare_lef.py $(HANDOFF)/lef/$$level.lef flow/base/$$level.pins --table >> $@.tmp 2>&1 \
	    || { cat $@.tmp; echo "the abstract of $$level differs from release 1.3's"; exit 1; }; \
	done
	@mv $@.tmp $@; cat $@

# The engine's views are written for each mode from its constraints, so
# that the functional view holds no path that only scan_mode opens
ENGINE_VIEW_MODES := func shift
ENGINE_VIEW_SDC_func  := constraints/mix_engine.sdc
ENGINE_VIEW_SDC_shift := constraints/mix_engine_shift.sdc

$(HANDOFF)/lib/.mix_engine.inputs: $(TOP_FLOW)/views.tcl $(ENGINE_VIEW_SDC_func) $(ENGINE_VIEW_SDC_shift) \
                                   flow/common/flow_checks.tcl FORCE
	+@$(call inputs_signature,$(ENGINE_LIB_ENV) $(call handoff_corner_libs,top_corner_libs) PNR_THREADS=$(PNR_THREADS))

define engine_view_rule
$$(HANDOFF)/lib/mix_engine_$(1)_%.lib: $$(HANDOFF)/netlist/mix_engine.v $$(HANDOFF)/netlist/mix_slice.v \
                                       $$(HANDOFF)/spef/mix_engine/%.spef $$(HANDOFF)/spef/mix_slice/%.spef \
                                       $$(HANDOFF)/lib/.mix_engine.inputs
	$$(call handoff_session,VIEW=$$* VIEW_MODE=$(1) FLOW_SDC=$$(ENGINE_VIEW_SDC_$(1)) VIEWS_DIR=$$(@D) $$(ENGINE_LIB_ENV) \
	  ENGINE_NETLIST=$$(HANDOFF)/netlist/mix_engine.v SLICE_NETLIST=$$(HANDOFF)/netlist/mix_slice.v \
	  SPEF_FILE=$$(HANDOFF)/spef/mix_engine/$$*.spef SLICE_SPEF_FILE=$$(HANDOFF)/spef/mix_slice/$$*.spef \
	  LIB_FILES_$$*="$$(strip $$(call top_corner_libs,$$*))",$$(TOP_FLOW)/views.tcl)
endef
$(foreach mode,$(ENGINE_VIEW_MODES),$(eval $(call engine_view_rule,$(mode))))

# ============================================================================
# Spare cells
# ============================================================================

$(HANDOFF)/spares/mix_engine.csv: $(HANDOFF_TOP_PNR)/6_final.def scripts/spare_table.py scripts/check_floorplan.py
	@mkdir -p $(@D); $(PYTHON) scripts/spare_table.py --lef $(SLICE_ABSTRACT) --out $@ $<

$(HANDOFF)/spares/mix_slice.csv: $(SLICE_PNR)/6_final.def scripts/spare_table.py scripts/check_floorplan.py
	@mkdir -p $(@D); $(PYTHON) scripts/spare_table.py --out $@ $<

# ============================================================================
# Constraints
# ============================================================================
#
# The constraints in constraints/ source the sign-off command's helper,
# which counts every port budget from the mean clock arrival that it
# measures in the session. Each level's are read here on its routed
# database, with the parasitics of every hand-off corner and propagated
# clocks, and written back as plain SDC, so that the budgets name as their
# reference pin the register nearest the mean at all corners together.
# timing/sdc_check.txt requires every endpoint and port to keep its slack
# under the written file in that session, and reports beside it the slacks
# of each corner timed alone, where the helper may pick another register.

HANDOFF_SDC_TCL := flow/common/handoff_sdc.tcl

handoff_corner_spef = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$(1)/$(corner).spef)
handoff_slice_timing = $(foreach corner,$(HANDOFF_CORNERS),SLICE_TIMING_$(corner)=$(HANDOFF)/lib/mix_slice_$(corner).lib)

ENGINE_SDC_ENV = CORNERS="$(HANDOFF_CORNERS)" RESULTS_DIR=$(HANDOFF_TOP_PNR) SPEF_DIR=$(HANDOFF)/spef/mix_engine \
                 $(call handoff_corner_libs,top_corner_libs) $(handoff_slice_timing)
SLICE_SDC_ENV  = CORNERS="$(HANDOFF_CORNERS)" RESULTS_DIR=$(SLICE_PNR) SPEF_DIR=$(HANDOFF)/spef/mix_slice \
                 $(call handoff_corner_libs,slice_corner_libs)

$(HANDOFF)/sdc/.mix_engine.inputs: $(HANDOFF_SDC_TCL) constraints/mix_engine.sdc constraints/mix_engine_shift.sdc FORCE
	+@$(call inputs_signature,$(ENGINE_SDC_ENV) SDC_ACCEPTED_WARNINGS="$(SDC_ACCEPTED_WARNINGS)" PNR_THREADS=$(PNR_THREADS))

$(HANDOFF)/sdc/mix_engine.sdc $(HANDOFF)/sdc/mix_engine_shift.sdc: $(HANDOFF)/sdc/%.sdc: \
    $(HANDOFF_TOP_PNR)/6_final.odb $(call handoff_corner_spef,mix_engine) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/mix_slice_$(corner).lib) $(HANDOFF)/sdc/.mix_engine.inputs
	$(call handoff_session,$(ENGINE_SDC_ENV) FLOW_SDC=constraints/$*.sdc SDC_FILE=$@,$(HANDOFF_SDC_TCL))

$(HANDOFF)/sdc/.mix_slice.inputs: $(HANDOFF_SDC_TCL) constraints/mix_slice.sdc constraints/mix_slice_shift.sdc FORCE
	+@$(call inputs_signature,$(SLICE_SDC_ENV) SDC_ACCEPTED_WARNINGS="$(SDC_ACCEPTED_WARNINGS)" PNR_THREADS=$(PNR_THREADS))

$(HANDOFF)/sdc/mix_slice.sdc $(HANDOFF)/sdc/mix_slice_shift.sdc: $(HANDOFF)/sdc/%.sdc: \
    $(SLICE_PNR)/6_final.odb $(call handoff_corner_spef,mix_slice) $(HANDOFF)/sdc/.mix_slice.inputs
	$(call handoff_session,$(SLICE_SDC_ENV) FLOW_SDC=constraints/$*.sdc SDC_FILE=$@,$(HANDOFF_SDC_TCL))

# Each written file against its original, one report a level
compare_sdc = PNR="$(PNR)" scripts/compare_sdc --corners "$(HANDOFF_CORNERS)" \
              --out $(HANDOFF_LOGS)/sdc_check --name $(1) --original constraints/$(1).sdc --written $(HANDOFF)/sdc/$(1).sdc

$(HANDOFF)/timing/.sdc_check.inputs: scripts/compare_sdc scripts/sdc_slacks.tcl FORCE
	+@$(call inputs_signature,$(ENGINE_SDC_ENV) $(SLICE_SDC_ENV) SDC_ACCEPTED_WARNINGS="$(SDC_ACCEPTED_WARNINGS)" PNR_THREADS=$(PNR_THREADS))

$(HANDOFF)/timing/sdc_check.txt: PNR_LOG = $(HANDOFF_LOGS)/sdc_check/run.log
$(HANDOFF)/timing/sdc_check.txt: $(HANDOFF_SDC) $(HANDOFF)/timing/.sdc_check.inputs
	@mkdir -p $(@D) $(HANDOFF_LOGS)/sdc_check; echo "$(HANDOFF): written constraints against the originals"
	@{ $(ENGINE_SDC_ENV) $(call compare_sdc,mix_engine) && $(ENGINE_SDC_ENV) $(call compare_sdc,mix_engine_shift) \
	   && $(SLICE_SDC_ENV) $(call compare_sdc,mix_slice) && $(SLICE_SDC_ENV) $(call compare_sdc,mix_slice_shift); } \
	  > $@.tmp 2> $(HANDOFF_LOGS)/sdc_check.log || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@

# The same comparison must fail on a written file that lost the case
# analysis of scan_mode
.PHONY: handoff-faults
handoff-faults: PNR_LOG = $(HANDOFF_LOGS)/faults/run.log
handoff-faults: $(HANDOFF)/sdc/mix_engine.sdc $(HANDOFF)/lef/mix_engine.lef
	@mkdir -p $(HANDOFF_LOGS)/faults
	@grep -v '^set_case_analysis 0 \[get_ports {scan_mode}\]' $< > $(HANDOFF_LOGS)/faults/mix_engine.sdc; \
	  test $$(( $$(wc -l < $<) - $$(wc -l < $(HANDOFF_LOGS)/faults/mix_engine.sdc) )) -eq 1 \
	  || { echo "handoff-faults: $< has no single case analysis line of scan_mode to take out"; exit 1; }
	@! $(ENGINE_SDC_ENV) PNR="$(PNR)" scripts/compare_sdc --corners "$(HANDOFF_CORNERS)" --out $(HANDOFF_LOGS)/faults --name mix_engine \
	    --original constraints/mix_engine.sdc --written $(HANDOFF_LOGS)/faults/mix_engine.sdc \
	    > $(HANDOFF_LOGS)/faults/compare_sdc.log 2>&1 \
	  || { echo "compare_sdc passed a written file without the case analysis of scan_mode"; exit 1; }
	@grep -q '^compare_sdc: FAIL  mix_engine ' $(HANDOFF_LOGS)/faults/compare_sdc.log \
	  && echo "compare_sdc: fails on a written file without the case analysis of scan_mode, as it should"
	@sed '0,/ RECT  [0-9]/s/ RECT  \([0-9]\)/ RECT  1\1/' $(HANDOFF)/lef/mix_engine.lef > $(HANDOFF_LOGS)/faults/mix_engine.lef
	@! $(PYTHON) scripts/compare_lef.py $(HANDOFF_LOGS)/faults/mix_engine.lef flow/base/mix_engine.pins --table \
	    > $(HANDOFF_LOGS)/faults/compare_lef.log 2>&1 \
	  || { echo "compare_lef passed an abstract with a pin shape changed"; exit 1; }
	@grep -q '^compare_lef: FAIL' $(HANDOFF_LOGS)/faults/compare_lef.log \
	  && echo "compare_lef: fails on an abstract with a pin shape changed, as it should"

# ============================================================================
# Flat timing, view check and pin table
# ============================================================================

# The project's flat timing, on the netlists, parasitics and constraints
# handed off. The script is called directly rather than through make
# flat-timing, so that make -n prints it instead of running it.
$(HANDOFF)/timing/.summary.inputs: scripts/flat_timing scripts/flat_timing.tcl FORCE
	+@$(call inputs_signature,FLAT_OPTIONS="$(FLAT_OPTIONS)" PNR_THREADS=$(PNR_THREADS))

$(HANDOFF)/timing/summary.txt: PNR_LOG = $(HANDOFF_LOGS)/flat_timing/run.log
$(HANDOFF)/timing/summary.txt: $(HANDOFF)/netlist/mix_engine.v $(HANDOFF)/netlist/mix_slice.v \
                               $(foreach corner,SS FF,$(HANDOFF)/spef/mix_engine/$(corner).spef \
                                 $(HANDOFF)/spef/mix_slice/$(corner).spef) \
                               $(HANDOFF)/sdc/mix_engine.sdc $(HANDOFF)/sdc/mix_engine_shift.sdc \
                               $(HANDOFF)/timing/.summary.inputs
	@mkdir -p $(@D) $(HANDOFF_LOGS)/flat_timing; echo "$(HANDOFF): flat timing"
	@PNR="$(PNR)" scripts/flat_timing --out $(HANDOFF_LOGS)/flat_timing --sdc-dir $(HANDOFF)/sdc \
	  --top-netlist $(HANDOFF)/netlist/mix_engine.v --slice-netlist $(HANDOFF)/netlist/mix_slice.v \
	  --top-parasitics $(HANDOFF)/spef/mix_engine --slice-parasitics $(HANDOFF)/spef/mix_slice $(FLAT_OPTIONS) \
	  > $(HANDOFF_LOGS)/flat_timing.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/flat_timing.log; exit 1; }
	@cp $(HANDOFF_LOGS)/flat_timing/*.rpt $(@D)
	@grep '^flat_timing: ' $(HANDOFF_LOGS)/flat_timing.log > $@

# The engine's timing views against flat timing at its ports, every arc of
# both modes at each corner. The report lists, by port group, how far the
# view's slack lies from the flat one.
$(HANDOFF)/timing/.view_check.inputs: scripts/compare_views.py scripts/view_timing.tcl FORCE
	+@$(call inputs_signature,SDC_ACCEPTED_WARNINGS="$(SDC_ACCEPTED_WARNINGS)" PNR_THREADS=$(PNR_THREADS))

$(HANDOFF)/timing/view_check.txt: PNR_LOG = $(HANDOFF_LOGS)/view_check/run.log
$(HANDOFF)/timing/view_check.txt: $(HANDOFF)/netlist/mix_engine.v $(HANDOFF)/netlist/mix_slice.v \
                                  $(call handoff_corner_spef,mix_engine) $(call handoff_corner_spef,mix_slice) \
                                  $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(ENGINE_VIEW_MODES), \
                                    $(HANDOFF)/lib/mix_engine_$(mode)_$(corner).lib)) \
                                  $(HANDOFF)/sdc/mix_engine.sdc $(HANDOFF)/sdc/mix_engine_shift.sdc \
                                  $(HANDOFF)/timing/.view_check.inputs
	@mkdir -p $(@D) $(HANDOFF_LOGS)/view_check; echo "$(HANDOFF): engine views against flat timing"
	@PNR="$(PNR)" $(PYTHON) scripts/compare_views.py --out $(HANDOFF_LOGS)/view_check --corners "$(HANDOFF_CORNERS)" \
	  --top-netlist $(HANDOFF)/netlist/mix_engine.v --slice-netlist $(HANDOFF)/netlist/mix_slice.v \
	  --top-parasitics $(HANDOFF)/spef/mix_engine --slice-parasitics $(HANDOFF)/spef/mix_slice \
	  --lib-dir $(HANDOFF)/lib --sdc-dir $(HANDOFF)/sdc > $@.tmp 2> $(HANDOFF_LOGS)/view_check.log \
	  || { tail -n 15 $@.tmp; exit 1; }
	@mv $@.tmp $@

# The committed table must be the one that these views give
PIN_TABLE = $(PYTHON) scripts/pin_table.py --func-sdc $(SLICE_SDC) --shift-sdc constraints/mix_slice_shift.sdc

$(HANDOFF)/doc/.slice_pins.inputs: scripts/pin_table.py $(SLICE_SDC) constraints/mix_slice_shift.sdc \
                                    doc/slice_pins.rst FORCE
	+@$(call inputs_signature,PIN_TABLE="$(PIN_TABLE)")

$(HANDOFF)/doc/slice_pins.rst: $(HANDOFF)/lef/mix_slice.lef $(HANDOFF)/doc/.slice_pins.inputs
	@mkdir -p $(@D)
	$(PIN_TABLE) --lef $< --out $@.tmp
	@cmp -s $@.tmp doc/slice_pins.rst || { echo "doc/slice_pins.rst differs from $@.tmp: make slice-pins"; exit 1; }
	@mv $@.tmp $@

slice-pins: $(HANDOFF)/lef/mix_slice.lef
	$(PIN_TABLE) --lef $< --out doc/slice_pins.rst

# ============================================================================
# Manifest
# ============================================================================

$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS)
	@{ echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- || echo ' with changes')"; \
	   echo "engine layout $(HANDOFF_TOP_PNR)"; echo "slice layout $(SLICE_PNR)"; echo; \
	   cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_VIEWS) $(HANDOFF_REPORTS)); } > $@.tmp
	@mv $@.tmp $@
