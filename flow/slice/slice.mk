# ----------------------------------------------------------------------------
# slice.mk : slice layout stages from floorplan to global placement
# ----------------------------------------------------------------------------
BUILD    ?= build
OPENROAD ?= openroad
PYTHON   ?= python3

# ============================================================================
# Inputs and platform
# ============================================================================

SLICE_FLOW    := flow/slice
SLICE_NETLIST ?= $(BUILD)/mix_slice/synth/mix_slice.v
SLICE_SDC     ?= constraints/mix_slice.sdc
SLICE_PNR     ?= $(BUILD)/mix_slice/pnr

SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_LEF_DIR  := $(SLICE_PLATFORM)/lef
SLICE_LIB_DIR  := $(SLICE_PLATFORM)/lib/NLDM
SLICE_MACROS   := fakeram_256x128 fakeram7_64x256 fakeram7_64x28
SLICE_VTS      := RVT LVT SLVT

SLICE_TECH_LEF  := $(SLICE_LEF_DIR)/asap7_tech_1x_201209.lef
SLICE_CELL_LEFS := $(foreach vt,$(SLICE_VTS:VT=),$(SLICE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLICE_MACRO_LEFS := $(SLICE_MACROS:%=$(SLICE_LEF_DIR)/%.lef)

# Slow corner, and the macros' only (typical) view
SLICE_LIBS := $(foreach vt,$(SLICE_VTS), \
                $(SLICE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(SLICE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(SLICE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                $(SLICE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                $(SLICE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
              $(SLICE_MACROS:%=$(SLICE_LIB_DIR)/%.lib)

SLICE_ENV = DESIGN_NAME=mix_slice \
            PLATFORM_DIR=$(SLICE_PLATFORM) \
            TECH_LEF=$(SLICE_TECH_LEF) \
            SC_LEF="$(SLICE_CELL_LEFS)" \
            ADDITIONAL_LEFS="$(SLICE_MACRO_LEFS)" \
            LIB_FILES="$(strip $(SLICE_LIBS))" \
            SYNTH_NETLIST_FILES=$(SLICE_NETLIST) \
            SDC_FILE=$(SLICE_SDC) \
            RESULTS_DIR=$(SLICE_PNR) \
            REPORTS_DIR=$(SLICE_PNR)

# The thread count is a setting, because the router's results change with it
SLICE_SETTINGS = $(SLICE_ENV) PNR_THREADS=$(PNR_THREADS)

# One stage script through the router, its log beside the results
slice_stage = $(if $(PNR),,$(error PNR is not set, tools/tools.mk sets it)) \
              $(SLICE_ENV) $(PNR) $(SLICE_FLOW)/$(1).tcl > $(SLICE_PNR)/$(2).log 2>&1 \
              || { tail -n 25 $(SLICE_PNR)/$(2).log; exit 1; }

# ============================================================================
# Stages
# ============================================================================

.PHONY: slice_floorplan slice_pdn slice_scan slice_place slice_abstract slice_image \
        slice_check slice_faults slice_layout

slice_layout: slice_place slice_abstract slice_image slice_check

slice_floorplan: $(SLICE_PNR)/1_floorplan.odb
slice_pdn:       $(SLICE_PNR)/2_pdn.odb
slice_scan:      $(SLICE_PNR)/3_scan.odb
slice_place:     $(SLICE_PNR)/4_place.odb
slice_abstract:  $(SLICE_PNR)/mix_slice.lef
slice_image:     $(SLICE_PNR)/4_place.png

$(SLICE_PNR)/.1_floorplan.inputs: $(SLICE_SDC) $(SLICE_FLOW)/floorplan.tcl $(SLICE_FLOW)/scan_twin.tcl \
                                  $(SLICE_FLOW)/macro_plan.txt FORCE
	+@$(call inputs_signature,$(SLICE_SETTINGS))

$(SLICE_PNR)/1_floorplan.odb: $(SLICE_NETLIST) $(SLICE_PNR)/.1_floorplan.inputs
	@mkdir -p $(SLICE_PNR)
	@echo "$(SLICE_PNR): $(@F)"; $(call slice_stage,floorplan,1_floorplan)

$(SLICE_PNR)/.2_pdn.inputs: $(SLICE_FLOW)/pdn.tcl FORCE
	+@$(call inputs_signature,$(SLICE_SETTINGS))

$(SLICE_PNR)/2_pdn.odb: $(SLICE_PNR)/1_floorplan.odb $(SLICE_PNR)/.2_pdn.inputs
	@echo "$(SLICE_PNR): $(@F)"; $(call slice_stage,pdn,2_pdn)

$(SLICE_PNR)/.3_scan.inputs: $(SLICE_FLOW)/scan_swap.tcl $(SLICE_FLOW)/scan_twin.tcl FORCE
	+@$(call inputs_signature,$(SLICE_SETTINGS))

$(SLICE_PNR)/3_scan.odb: $(SLICE_PNR)/2_pdn.odb $(SLICE_PNR)/.3_scan.inputs
	@echo "$(SLICE_PNR): $(@F)"; $(call slice_stage,scan_swap,3_scan)

$(SLICE_PNR)/.4_place.inputs: $(SLICE_SDC) $(SLICE_FLOW)/place.tcl FORCE
	+@$(call inputs_signature,$(SLICE_SETTINGS))

$(SLICE_PNR)/4_place.odb: $(SLICE_PNR)/3_scan.odb $(SLICE_PNR)/.4_place.inputs
	@echo "$(SLICE_PNR): $(@F)"; $(call slice_stage,place,4_place)

$(SLICE_PNR)/.abstract.inputs: $(SLICE_FLOW)/abstract.tcl FORCE
	+@$(call inputs_signature,$(SLICE_SETTINGS))

$(SLICE_PNR)/mix_slice.lef: $(SLICE_PNR)/4_place.odb $(SLICE_PNR)/.abstract.inputs
	@echo "$(SLICE_PNR): $(@F)"; $(call slice_stage,abstract,abstract)

# OpenROAD draws the picture from the DEF. The pictures of all stages share
# one signature, since only the stage name, taken from the target, differs.
$(SLICE_PNR)/.image.inputs: $(SLICE_FLOW)/image.tcl FORCE
	+@$(call inputs_signature,$(SLICE_ENV))

$(SLICE_PNR)/%.png: $(SLICE_PNR)/%.def $(SLICE_PNR)/.image.inputs
	@echo "$(SLICE_PNR): $(@F)"; $(SLICE_ENV) IMAGE_STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $(SLICE_FLOW)/image.tcl \
	  > $(SLICE_PNR)/image.log 2>&1 || { tail -n 25 $(SLICE_PNR)/image.log; exit 1; }

# The routed slice with each memory's clock gate marked beside its macro
.PHONY: slice_gate_picture
slice_gate_picture: $(SLICE_PNR)/6_final_gates.png

$(SLICE_PNR)/6_final_gates.png: $(SLICE_PNR)/6_final.def scripts/gate_picture.py
	@echo "$(SLICE_PNR): $(@F)"; $(PYTHON_EXE) scripts/gate_picture.py --def $< \
	  --lef $(SLICE_CELL_LEFS) $(SLICE_MACRO_LEFS) --out $@

slice_check: $(SLICE_PNR)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py slice $(SLICE_PNR)/4_place.def

# The planted fault must fail on its pins and on nothing else
SLICE_FAULT := tests/faults/slice_pin_north.def

slice_faults:
	@mkdir -p $(SLICE_PNR)
	$(PYTHON) scripts/check_floorplan.py slice $(SLICE_FAULT) > $(SLICE_PNR)/fault.log; \
	  status=$$?; cat $(SLICE_PNR)/fault.log; \
	  test $$status -eq 1 && test "$$(grep -c '^FAIL ' $(SLICE_PNR)/fault.log)" -eq 1 \
	    && grep -q '^FAIL  pins .*smp_valid (north)' $(SLICE_PNR)/fault.log

# ============================================================================
# Checks of the stitched placement
# ============================================================================

.PHONY: slice_stitch_checks
slice_stitch_checks: $(SLICE_PNR)/5_stitch.v

$(SLICE_PNR)/.5_stitch_checks.inputs: $(SLICE_SDC) $(SLICE_FLOW)/stitch_checks.tcl flow/common/flow_checks.tcl FORCE
	+@$(call inputs_signature,$(SLICE_SETTINGS))

$(SLICE_PNR)/5_stitch.v: $(SLICE_PNR)/5_stitch.odb $(SLICE_PNR)/.5_stitch_checks.inputs
	@echo "$(SLICE_PNR): $(@F)"; $(call slice_stage,stitch_checks,5_stitch_checks)
