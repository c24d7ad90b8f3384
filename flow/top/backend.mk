# ----------------------------------------------------------------------------
# backend.mk : engine layout stages from scan stitching to GDS
# ----------------------------------------------------------------------------
# Follows top.mk, whose settings and platform it uses.

PYTHON_EXE      ?= python3
TOP_SHIFT_SDC   ?= constraints/mix_engine_shift.sdc
SLICE_GDS       ?= $(BUILD)/mix_slice/pnr/6_final.gds
TOP_GDS_DIR     := $(TOP_PLATFORM)/gds
TOP_LAYER_TECH  := $(TOP_PLATFORM)/KLayout/asap7.lyt

# ============================================================================
# Corners
# ============================================================================

top_corner_libs = $(foreach vt,$(TOP_VTS), \
                    $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                    $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                    $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                    $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
                    $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

SLICE_TIMING_SS ?= $(SLICE_TIMING)
SLICE_TIMING_FF ?= $(if $(TOP_SLICE_VIEWS),$(TOP_SLICE_VIEWS)/mix_slice_FF.lib)

TOP_BACKEND_ENV = $(TOP_ENV) \
                  LIB_FILES_SS="$(strip $(call top_corner_libs,SS))" \
                  LIB_FILES_FF="$(strip $(call top_corner_libs,FF))" \
                  SLICE_TIMING_SS="$(SLICE_TIMING_SS)" \
                  SLICE_TIMING_FF="$(SLICE_TIMING_FF)" \
                  FUNC_SDC=$(TOP_SDC) \
                  SHIFT_SDC=$(TOP_SHIFT_SDC)

TOP_BACKEND_SETTINGS = $(TOP_BACKEND_ENV) PNR_THREADS=$(PNR_THREADS)

top_backend_stage = $(TOP_BACKEND_ENV) $(PNR) $(TOP_FLOW)/$(1).tcl > $(TOP_PNR)/$(2).log 2>&1 \
                    || { tail -n 25 $(TOP_PNR)/$(2).log; exit 1; }

TOP_BACKEND_COMMON := $(TOP_FLOW)/scenes.tcl $(TOP_FLOW)/slice_budget.tcl $(TOP_SDC) $(TOP_SHIFT_SDC)

# The slice's timing views are results of its own stages and go by date
TOP_BACKEND_VIEWS := $(SLICE_TIMING_SS) $(SLICE_TIMING_FF)

# ============================================================================
# Stages
# ============================================================================

.PHONY: top_stitch top_cts top_route top_eco top_final top_gds top_backend

top_backend: top_gds

top_stitch: $(TOP_PNR)/4_stitch.odb
top_cts:    $(TOP_PNR)/5_cts.odb
top_route:  $(TOP_PNR)/6_route.odb
top_eco:    $(TOP_PNR)/7_eco.odb
top_final:  $(TOP_PNR)/6_final.def
top_gds:    $(TOP_PNR)/6_final.gds

$(TOP_PNR)/.4_stitch.inputs: $(TOP_FLOW)/scan_stitch.tcl flow/common/spares.tcl $(TOP_BACKEND_COMMON) FORCE
	+@$(call inputs_signature,$(TOP_BACKEND_SETTINGS))

$(TOP_PNR)/4_stitch.odb: $(TOP_PNR)/3_place.odb $(TOP_BACKEND_VIEWS) $(TOP_PNR)/.4_stitch.inputs
	@echo "$(TOP_PNR): $(@F)"; $(call top_backend_stage,scan_stitch,4_stitch)

$(TOP_PNR)/.5_cts.inputs: $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/dataflow.tcl $(TOP_BACKEND_COMMON) FORCE
	+@$(call inputs_signature,$(TOP_BACKEND_SETTINGS))

$(TOP_PNR)/5_cts.odb: $(TOP_PNR)/4_stitch.odb $(TOP_BACKEND_VIEWS) $(TOP_PNR)/.5_cts.inputs
	@echo "$(TOP_PNR): $(@F)"; $(call top_backend_stage,cts,5_cts)

$(TOP_PNR)/.6_route.inputs: $(TOP_FLOW)/route.tcl $(TOP_FLOW)/lead.tcl flow/common/extraction.tcl $(TOP_FLOW)/dataflow.tcl $(TOP_BACKEND_COMMON) FORCE
	+@$(call inputs_signature,$(TOP_BACKEND_SETTINGS))

$(TOP_PNR)/6_route.odb: $(TOP_PNR)/5_cts.odb $(TOP_BACKEND_VIEWS) $(TOP_PNR)/.6_route.inputs
	@echo "$(TOP_PNR): $(@F)"; $(call top_backend_stage,route,6_route)

# Last repairs on the routed database, which change it only where it misses
$(TOP_PNR)/.7_eco.inputs: $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/lead.tcl flow/common/eco_checks.tcl flow/common/extraction.tcl $(TOP_BACKEND_COMMON) FORCE
	+@$(call inputs_signature,$(TOP_BACKEND_SETTINGS))

$(TOP_PNR)/7_eco.odb: $(TOP_PNR)/6_route.odb $(TOP_BACKEND_VIEWS) $(TOP_PNR)/.7_eco.inputs
	@echo "$(TOP_PNR): $(@F)"; $(call top_backend_stage,eco,7_eco)

$(TOP_PNR)/.6_final.inputs: $(TOP_FLOW)/final.tcl flow/common/extraction.tcl $(TOP_FLOW)/dataflow.tcl $(TOP_BACKEND_COMMON) FORCE
	+@$(call inputs_signature,$(TOP_BACKEND_SETTINGS))

$(TOP_PNR)/6_final.def: $(TOP_PNR)/7_eco.odb $(TOP_BACKEND_VIEWS) $(TOP_PNR)/.6_final.inputs
	@echo "$(TOP_PNR): $(@F)"; $(call top_backend_stage,final,6_final)

# The top is streamed with the slices as empty cells first, and their own
# layout goes into those cells after, so that both share the kit's cells
TOP_MERGE_OPTIONS = --tech-lef $(TOP_LEF_DIR)/asap7_tech_1x_201209.lef \
                    --lef $(TOP_CELL_LEFS) $(SLICE_ABSTRACT) --layers $(TOP_LAYER_TECH) \
                    --gds $(wildcard $(TOP_GDS_DIR)/asap7sc7p5t_28_*_220121a.gds) --empty mix_slice \
                    --top mix_engine

$(TOP_PNR)/.6_final_gds.inputs: scripts/gds_merge.py scripts/gds_merge_top.py FORCE
	+@$(call inputs_signature,TOP_MERGE_OPTIONS="$(TOP_MERGE_OPTIONS)" SLICE_GDS=$(SLICE_GDS))

$(TOP_PNR)/6_final.gds: $(TOP_PNR)/6_final.def $(SLICE_GDS) $(TOP_PNR)/.6_final_gds.inputs
	@echo "$(TOP_PNR): $(@F)"
	@{ $(PYTHON_EXE) scripts/gds_merge.py --def $< $(TOP_MERGE_OPTIONS) \
	     --out $(TOP_PNR)/6_final_bare.gds && \
	   $(PYTHON_EXE) scripts/gds_merge_top.py --gds $(TOP_PNR)/6_final_bare.gds \
	     --block mix_slice=$(SLICE_GDS) --out $@; } > $(TOP_PNR)/6_final_gds.log 2>&1 \
	  || { tail -n 25 $(TOP_PNR)/6_final_gds.log; exit 1; }
