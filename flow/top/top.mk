# ----------------------------------------------------------------------------
# top.mk : engine layout stages from floorplan to placement
# ----------------------------------------------------------------------------
BUILD    ?= build
OPENROAD ?= openroad

# ============================================================================
# Inputs and platform
# ============================================================================

TOP_FLOW    := flow/top
TOP_NETLIST ?= $(BUILD)/mix_engine/synth/mix_engine.v
TOP_SDC     ?= constraints/mix_engine.sdc
TOP_PNR     ?= $(BUILD)/mix_engine/pnr

# The top is placed on the slice's final views, which make builds first.
# TOP_SLICE_VIEWS= places it on the slice's trial abstract and port budgets
# instead, before the slice is routed.
TOP_SLICE_VIEWS ?= $(BUILD)/mix_slice/views
SLICE_ABSTRACT  ?= $(if $(TOP_SLICE_VIEWS),$(TOP_SLICE_VIEWS)/mix_slice.lef,$(BUILD)/mix_slice/pnr/mix_slice.lef)
SLICE_TIMING    ?= $(if $(TOP_SLICE_VIEWS),$(TOP_SLICE_VIEWS)/mix_slice_SS.lib)

TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LEF_DIR  := $(TOP_PLATFORM)/lef
TOP_LIB_DIR  := $(TOP_PLATFORM)/lib/NLDM
TOP_VTS      := R L SL

TOP_CELL_LEFS := $(foreach vt,$(TOP_VTS),$(TOP_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_LIBS      := $(foreach vt,$(TOP_VTS), \
                   $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                   $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                   $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                   $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                   $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)

TOP_ENV = DESIGN_NAME=mix_engine \
          PLATFORM_DIR=$(TOP_PLATFORM) \
          TECH_LEF=$(TOP_LEF_DIR)/asap7_tech_1x_201209.lef \
          SC_LEF="$(TOP_CELL_LEFS)" \
          ADDITIONAL_LEFS="$(SLICE_ABSTRACT)" \
          LIB_FILES="$(strip $(TOP_LIBS))" \
          ADDITIONAL_LIBS="$(SLICE_TIMING)" \
          DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*" \
          PLACE_SITE=asap7sc7p5t \
          TAP_CELL_NAME=TAPCELL_ASAP7_75t_R \
          MAKE_TRACKS=$(TOP_PLATFORM)/openRoad/make_tracks.tcl \
          SET_RC_TCL=$(TOP_PLATFORM)/setRC.tcl \
          IO_PLACER_H=M4 \
          IO_PLACER_V=M5 \
          MIN_ROUTING_LAYER=M2 \
          MIN_CLK_ROUTING_LAYER=M4 \
          MAX_ROUTING_LAYER=M7 \
          PLACE_DENSITY=0.60 \
          SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
          SDC_FILE=$(TOP_SDC) \
          RESULTS_DIR=$(TOP_PNR) \
          REPORTS_DIR=$(TOP_PNR)/reports

# The thread count is a setting, because the router's results change with it
TOP_SETTINGS = $(TOP_ENV) PNR_THREADS=$(PNR_THREADS)

# Runs one stage script through place and route, log beside the results
top_stage = $(TOP_ENV) $(PNR) $(TOP_FLOW)/$(1).tcl > $(TOP_PNR)/$(2).log 2>&1 \
            || { tail -n 25 $(TOP_PNR)/$(2).log; exit 1; }

TOP_COMMON := $(TOP_FLOW)/libraries.tcl $(TOP_FLOW)/dataflow.tcl

# ============================================================================
# Stages
# ============================================================================

.PHONY: top_floorplan top_pdn top_place top_image top_layout

top_layout: top_place top_image

top_floorplan: $(TOP_PNR)/1_floorplan.odb
top_pdn:       $(TOP_PNR)/2_pdn.odb
top_place:     $(TOP_PNR)/3_place.odb
top_image:     $(TOP_PNR)/3_place.png

$(TOP_PNR)/.1_floorplan.inputs: $(TOP_FLOW)/floorplan.tcl $(TOP_COMMON) flow/base/mix_engine.pins FORCE
	+@$(call inputs_signature,$(TOP_SETTINGS))

$(TOP_PNR)/1_floorplan.odb: $(TOP_NETLIST) $(SLICE_ABSTRACT) $(SLICE_TIMING) $(TOP_PNR)/.1_floorplan.inputs
	@mkdir -p $(TOP_PNR)/reports
	@echo "$(TOP_PNR): $(@F)"; $(call top_stage,floorplan,1_floorplan)

$(TOP_PNR)/.2_pdn.inputs: $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/libraries.tcl FORCE
	+@$(call inputs_signature,$(TOP_SETTINGS))

$(TOP_PNR)/2_pdn.odb: $(TOP_PNR)/1_floorplan.odb $(TOP_PNR)/.2_pdn.inputs
	@echo "$(TOP_PNR): $(@F)"; $(call top_stage,pdn,2_pdn)

$(TOP_PNR)/.3_place.inputs: $(TOP_SDC) $(TOP_FLOW)/place.tcl $(TOP_FLOW)/place_reports.tcl \
                            $(TOP_FLOW)/slice_budget.tcl $(TOP_COMMON) FORCE
	+@$(call inputs_signature,$(TOP_SETTINGS))

$(TOP_PNR)/3_place.odb: $(TOP_PNR)/2_pdn.odb $(SLICE_TIMING) $(TOP_PNR)/.3_place.inputs
	@echo "$(TOP_PNR): $(@F)"; $(call top_stage,place,3_place)

# The picture is drawn by OpenROAD itself, from the DEF. The pictures of all
# stages share one signature, since only the stage name differs.
$(TOP_PNR)/.image.inputs: $(TOP_FLOW)/image.tcl FORCE
	+@$(call inputs_signature,$(TOP_ENV))

# Picture of the supply grid, M8 and M9 over the whole die
.PHONY: top_grid_image
top_grid_image: $(TOP_PNR)/2_pdn_grid.png

$(TOP_PNR)/.grid_image.inputs: $(TOP_FLOW)/grid_image.tcl FORCE
	+@$(call inputs_signature,$(TOP_ENV))

$(TOP_PNR)/2_pdn_grid.png: $(TOP_PNR)/2_pdn.odb $(TOP_PNR)/.grid_image.inputs
	@echo "$(TOP_PNR): $(@F)"; $(TOP_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit \
	  $(TOP_FLOW)/grid_image.tcl > $(TOP_PNR)/grid_image.log 2>&1 || { tail -n 25 $(TOP_PNR)/grid_image.log; exit 1; }

$(TOP_PNR)/%.png: $(TOP_PNR)/%.def $(TOP_PNR)/.image.inputs
	@echo "$(TOP_PNR): $(@F)"; $(TOP_ENV) IMAGE_STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit \
	  $(TOP_FLOW)/image.tcl > $(TOP_PNR)/image.log 2>&1 || { tail -n 25 $(TOP_PNR)/image.log; exit 1; }
