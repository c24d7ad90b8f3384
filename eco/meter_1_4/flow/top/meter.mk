# ----------------------------------------------------------------------------
# meter.mk : meter ECO of release 1.4 on the routed engine
# ----------------------------------------------------------------------------
# Follows backend.mk. The ECO starts from release 1.3's final top, which
# make rebuilds from the frozen sources, and writes a layout of its own.

METER_PNR   ?= $(BUILD)/mix_engine_meter/pnr
METER_START ?= $(TOP_PNR)/6_final

METER_ENV = $(TOP_BACKEND_ENV) RESULTS_DIR=$(METER_PNR) REPORTS_DIR=$(METER_PNR)/reports \
            ECO_START_DB=$(METER_START).odb

meter_stage = $(METER_ENV) $(PNR) $(TOP_FLOW)/$(1).tcl > $(METER_PNR)/$(2).log 2>&1 \
              || { tail -n 25 $(METER_PNR)/$(2).log; exit 1; }

.PHONY: meter_edit meter_route meter_final meter_gds meter_image meter_layout
meter_layout: meter_gds meter_image meter-masks
meter_edit:  $(METER_PNR)/8_meter_edit.def
meter_route: $(METER_PNR)/8_meter_routed.def
meter_final: $(METER_PNR)/6_final.def
meter_gds:   $(METER_PNR)/6_final.gds
meter_image: $(METER_PNR)/8_meter_region.png

# Netlist edits on the spares
$(METER_PNR)/.8_meter_edit.inputs: $(TOP_FLOW)/meter_eco.tcl FORCE
	+@$(call inputs_signature,$(TOP_BACKEND_SETTINGS) METER_PNR=$(METER_PNR))

$(METER_PNR)/8_meter_edit.def: $(METER_START).odb $(METER_PNR)/.8_meter_edit.inputs
	@mkdir -p $(METER_PNR)/reports
	@echo "$(METER_PNR): $(@F)"; $(call meter_stage,meter_eco,8_meter_edit)
	@cat $(METER_PNR)/reports/8_meter_eco.rpt

# Routing of the changed nets alone, then their wires into the edited DEF
$(METER_PNR)/.8_meter_route.inputs: $(TOP_FLOW)/meter_route.tcl FORCE
	+@$(call inputs_signature,$(TOP_BACKEND_SETTINGS) METER_PNR=$(METER_PNR))

$(METER_PNR)/8_meter_routed.def: $(METER_PNR)/8_meter_edit.def $(METER_PNR)/.8_meter_route.inputs
	@echo "$(METER_PNR): $(@F)"; $(call meter_stage,meter_route,8_meter_route)

$(METER_PNR)/.8_meter_spliced.inputs: scripts/def_splice.py FORCE
	+@$(call inputs_signature,)

$(METER_PNR)/8_meter_spliced.def: $(METER_PNR)/8_meter_routed.def $(METER_PNR)/.8_meter_spliced.inputs
	@$(PYTHON_EXE) scripts/def_splice.py --into $(METER_PNR)/8_meter_edit.def --routed $< \
	  --nets $(METER_PNR)/8_meter_nets.txt --out $@

# Final database, netlist, parasitics and timing
$(METER_PNR)/.6_final.inputs: $(TOP_FLOW)/meter_final.tcl flow/common/extraction.tcl flow/common/eco_checks.tcl \
                              $(TOP_BACKEND_COMMON) FORCE
	+@$(call inputs_signature,$(TOP_BACKEND_SETTINGS) METER_PNR=$(METER_PNR))

$(METER_PNR)/6_final.def: $(METER_PNR)/8_meter_spliced.def $(TOP_BACKEND_VIEWS) $(METER_PNR)/.6_final.inputs
	@echo "$(METER_PNR): $(@F)"; $(call meter_stage,meter_final,6_final)
	@head -n 3 $(METER_PNR)/reports/8_meter_final.rpt

$(METER_PNR)/.6_final_gds.inputs: scripts/gds_merge.py scripts/gds_merge_top.py FORCE
	+@$(call inputs_signature,TOP_MERGE_OPTIONS="$(TOP_MERGE_OPTIONS)" SLICE_GDS=$(SLICE_GDS))

$(METER_PNR)/6_final.gds: $(METER_PNR)/6_final.def $(SLICE_GDS) $(METER_PNR)/.6_final_gds.inputs
	@echo "$(METER_PNR): $(@F)"
	@{ $(PYTHON_EXE) scripts/gds_merge.py --def $< $(TOP_MERGE_OPTIONS) \
	     --out $(METER_PNR)/6_final_bare.gds && \
	   $(PYTHON_EXE) scripts/gds_merge_top.py --gds $(METER_PNR)/6_final_bare.gds \
	     --block mix_slice=$(SLICE_GDS) --out $@; } > $(METER_PNR)/6_final_gds.log 2>&1 \
	  || { tail -n 25 $(METER_PNR)/6_final_gds.log; exit 1; }

# Picture of the region that the ECO changed, drawn by OpenROAD from the DEF
$(METER_PNR)/.8_meter_image.inputs: $(TOP_FLOW)/meter_image.tcl FORCE
	+@$(call inputs_signature,$(TOP_ENV))

$(METER_PNR)/8_meter_region.png: $(METER_PNR)/6_final.def $(METER_PNR)/.8_meter_image.inputs
	@echo "$(METER_PNR): $(@F)"; $(METER_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit \
	  $(TOP_FLOW)/meter_image.tcl > $(METER_PNR)/8_meter_image.log 2>&1 || { tail -n 25 $(METER_PNR)/8_meter_image.log; exit 1; }

# Masks that the ECO changed, from the streams of release 1.3 and 1.4. It
# fails where a held layer or the slice differs.
METER_HELD := M1 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9

.PHONY: meter-masks
meter-masks: $(METER_PNR)/reports/8_meter_masks.rpt

$(METER_PNR)/reports/8_meter_masks.rpt: $(TOP_PNR)/6_final.gds $(METER_PNR)/6_final.gds scripts/gds_layer_diff.py
	@echo "$(METER_PNR): $(@F)"
	@$(PYTHON_EXE) scripts/gds_layer_diff.py --before $(TOP_PNR)/6_final.gds --after $(METER_PNR)/6_final.gds \
	  --top mix_engine --block mix_slice --layers $(TOP_LAYER_TECH) --held $(METER_HELD) > $@.tmp \
	  || { tail -n 3 $@.tmp; exit 1; }
	@mv $@.tmp $@; tail -n 2 $@

# Picture of the wires that the ECO changed, for the run record
.PHONY: meter-picture
meter-picture: $(METER_PNR)/8_meter_wires.png

$(METER_PNR)/8_meter_wires.png: $(TOP_PNR)/6_final.gds $(METER_PNR)/6_final.gds scripts/eco_picture.py
	@echo "$(METER_PNR): $(@F)"
	@QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/eco_picture.py --before $(TOP_PNR)/6_final.gds \
	  --after $(METER_PNR)/6_final.gds --top mix_engine --out $@
