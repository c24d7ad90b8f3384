# ----------------------------------------------------------------------------
# backend.mk : slice layout stages from scan stitching to views
# ----------------------------------------------------------------------------
# Follows slice.mk, whose settings it uses.

PYTHON_EXE       ?= python3
SLICE_VIEWS      ?= $(BUILD)/mix_slice/views
SLICE_VIEWS_SDC  ?= constraints/mix_slice_views.sdc
SLICE_GDS_DIR    := $(SLICE_PLATFORM)/gds
SLICE_LAYER_TECH := $(SLICE_PLATFORM)/KLayout/asap7.lyt

# ============================================================================
# Corners
# ============================================================================

slice_corner_libs = $(foreach vt,$(SLICE_VTS), \
                      $(SLICE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                      $(SLICE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                      $(SLICE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                      $(SLICE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                      $(SLICE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
                    $(SLICE_MACROS:%=$(SLICE_LIB_DIR)/%.lib)

SLICE_BACKEND_ENV = $(SLICE_ENV) \
                    LIB_FILES_SS="$(strip $(call slice_corner_libs,SS))" \
                    LIB_FILES_TT="$(strip $(call slice_corner_libs,TT))" \
                    LIB_FILES_FF="$(strip $(call slice_corner_libs,FF))" \
                    FLOW_SDC=$(SLICE_VIEWS_SDC) \
                    VIEWS_DIR=$(SLICE_VIEWS)

SLICE_BACKEND_SETTINGS = $(SLICE_BACKEND_ENV) PNR_THREADS=$(PNR_THREADS)

backend_stage = $(SLICE_BACKEND_ENV) $(PNR) $(SLICE_FLOW)/$(1).tcl > $(SLICE_PNR)/$(2).log 2>&1 \
                || { tail -n 25 $(SLICE_PNR)/$(2).log; exit 1; }

# ============================================================================
# Stages
# ============================================================================

.PHONY: slice_stitch slice_cts slice_route slice_eco slice_final slice_gds slice_views slice_backend

slice_backend: slice_gds slice_views

slice_stitch: $(SLICE_PNR)/5_stitch.odb
slice_cts:    $(SLICE_PNR)/6_cts.odb
slice_route:  $(SLICE_PNR)/7_route.odb
slice_eco:    $(SLICE_PNR)/8_eco.odb
slice_final:  $(SLICE_PNR)/6_final.def
slice_gds:    $(SLICE_PNR)/6_final.gds
slice_views:  $(SLICE_VIEWS)/mix_slice.lef $(foreach corner,SS TT FF,$(SLICE_VIEWS)/mix_slice_$(corner).lib)

SLICE_BACKEND_COMMON := $(SLICE_FLOW)/corners.tcl $(SLICE_VIEWS_SDC) flow/common/extraction.tcl

$(SLICE_PNR)/.5_stitch.inputs: $(SLICE_FLOW)/scan_stitch.tcl flow/common/spares.tcl $(SLICE_BACKEND_COMMON) FORCE
	+@$(call inputs_signature,$(SLICE_BACKEND_SETTINGS))

$(SLICE_PNR)/5_stitch.odb: $(SLICE_PNR)/4_place.odb $(SLICE_PNR)/.5_stitch.inputs
	@echo "$(SLICE_PNR): $(@F)"; $(call backend_stage,scan_stitch,5_stitch)

$(SLICE_PNR)/.6_cts.inputs: $(SLICE_FLOW)/cts.tcl $(SLICE_FLOW)/clock_budget.tcl $(SLICE_BACKEND_COMMON) FORCE
	+@$(call inputs_signature,$(SLICE_BACKEND_SETTINGS))

$(SLICE_PNR)/6_cts.odb: $(SLICE_PNR)/5_stitch.odb $(SLICE_PNR)/.6_cts.inputs
	@echo "$(SLICE_PNR): $(@F)"; $(call backend_stage,cts,6_cts)

$(SLICE_PNR)/.7_route.inputs: $(SLICE_FLOW)/route.tcl $(SLICE_BACKEND_COMMON) FORCE
	+@$(call inputs_signature,$(SLICE_BACKEND_SETTINGS))

$(SLICE_PNR)/7_route.odb: $(SLICE_PNR)/6_cts.odb $(SLICE_PNR)/.7_route.inputs
	@echo "$(SLICE_PNR): $(@F)"; $(call backend_stage,route,7_route)

# Last repairs on the routed database, which change it only where it misses
$(SLICE_PNR)/.8_eco.inputs: $(SLICE_FLOW)/eco.tcl $(SLICE_FLOW)/clock_budget.tcl flow/common/eco_checks.tcl $(SLICE_BACKEND_COMMON) FORCE
	+@$(call inputs_signature,$(SLICE_BACKEND_SETTINGS))

$(SLICE_PNR)/8_eco.odb: $(SLICE_PNR)/7_route.odb $(SLICE_PNR)/.8_eco.inputs
	@echo "$(SLICE_PNR): $(@F)"; $(call backend_stage,eco,8_eco)

$(SLICE_PNR)/.6_final.inputs: $(SLICE_FLOW)/final.tcl $(SLICE_BACKEND_COMMON) FORCE
	+@$(call inputs_signature,$(SLICE_BACKEND_SETTINGS))

$(SLICE_PNR)/6_final.def: $(SLICE_PNR)/8_eco.odb $(SLICE_PNR)/.6_final.inputs
	@echo "$(SLICE_PNR): $(@F)"; $(call backend_stage,final,6_final)

SLICE_MERGE_OPTIONS = --tech-lef $(SLICE_TECH_LEF) \
                      --lef $(SLICE_CELL_LEFS) $(SLICE_MACRO_LEFS) --layers $(SLICE_LAYER_TECH) \
                      --gds $(wildcard $(SLICE_GDS_DIR)/asap7sc7p5t_28_*_220121a.gds) \
                      --top mix_slice

$(SLICE_PNR)/.6_final_gds.inputs: scripts/gds_merge.py FORCE
	+@$(call inputs_signature,SLICE_MERGE_OPTIONS="$(SLICE_MERGE_OPTIONS)")

$(SLICE_PNR)/6_final.gds: $(SLICE_PNR)/6_final.def $(SLICE_PNR)/.6_final_gds.inputs
	@echo "$(SLICE_PNR): $(@F)"
	@$(PYTHON_EXE) scripts/gds_merge.py --def $< $(SLICE_MERGE_OPTIONS) \
	  --out $@ > $(SLICE_PNR)/6_final_gds.log 2>&1 \
	  || { tail -n 25 $(SLICE_PNR)/6_final_gds.log; exit 1; }

# Each corner's view is written in a session of its own, so that no other
# corner's delays leak into it. The views share one signature.
$(SLICE_VIEWS)/.views.inputs: $(SLICE_FLOW)/views.tcl $(SLICE_FLOW)/clock_budget.tcl $(SLICE_BACKEND_COMMON) FORCE
	+@$(call inputs_signature,$(SLICE_BACKEND_SETTINGS))

$(SLICE_VIEWS)/mix_slice.lef: $(SLICE_PNR)/6_final.def $(SLICE_VIEWS)/.views.inputs
	@mkdir -p $(@D)
	@echo "$(SLICE_VIEWS): $(@F)"; VIEW=LEF $(call backend_stage,views,views_lef)

$(SLICE_VIEWS)/mix_slice_%.lib: $(SLICE_PNR)/6_final.def $(SLICE_VIEWS)/.views.inputs
	@mkdir -p $(@D)
	@echo "$(SLICE_VIEWS): $(@F)"; VIEW=$* $(call backend_stage,views,views_$*)
