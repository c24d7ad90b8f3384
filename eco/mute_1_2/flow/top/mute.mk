# ----------------------------------------------------------------------------
# mute.mk : bus mute ECO of release 1.2 on the routed engine
# ----------------------------------------------------------------------------
# Follows backend.mk. The ECO starts from release 1.1's final top, which
# make rebuilds from the frozen sources, and writes a layout of its own.

MUTE_PNR     ?= $(BUILD)/mix_engine_mute/pnr
MUTE_NETLIST ?= $(MUTE_SYNTH_DIR)/mix_engine.v
MUTE_START   ?= $(TOP_PNR)/6_final

# Registers whose input logic the patch changes; the new ones are found by
# name
MUTE_CHANGED := u_spine.u_bus_adder.out_data* u_spine.u_reg_bridge.rdata_hold*

MUTE_ENV = $(TOP_BACKEND_ENV) RESULTS_DIR=$(MUTE_PNR) REPORTS_DIR=$(MUTE_PNR)/reports \
           ECO_START_DB=$(MUTE_START).odb ECO_CONES=$(MUTE_PNR)/cones.tcl

.PHONY: mute_cones mute_eco mute_gds mute_layout
mute_layout: mute_gds
mute_cones: $(MUTE_PNR)/cones.tcl
mute_eco:   $(MUTE_PNR)/6_final.def
mute_gds:   $(MUTE_PNR)/6_final.gds

# Input logic of the new and changed registers, from the patched netlist
$(MUTE_PNR)/.cones.inputs: scripts/eco_cones.py FORCE
	+@$(call inputs_signature,MUTE_CHANGED="$(MUTE_CHANGED)" TOP_CELL_LEFS="$(TOP_CELL_LEFS)")

$(MUTE_PNR)/cones.tcl: $(MUTE_NETLIST) $(MUTE_START).v $(SLICE_ABSTRACT) $(MUTE_PNR)/.cones.inputs
	@echo "$(MUTE_PNR): $(@F)"
	@$(PYTHON_EXE) scripts/eco_cones.py --netlist $(MUTE_NETLIST) --start-netlist $(MUTE_START).v \
	  --lef $(TOP_CELL_LEFS) $(SLICE_ABSTRACT) --changed $(MUTE_CHANGED) --out $@ \
	  > $(MUTE_PNR)/cones.log 2>&1 || { cat $(MUTE_PNR)/cones.log; exit 1; }
	@cat $(MUTE_PNR)/cones.log

$(MUTE_PNR)/.8_mute.inputs: $(TOP_FLOW)/mute_eco.tcl flow/common/eco_checks.tcl flow/common/extraction.tcl \
                            $(TOP_BACKEND_COMMON) FORCE
	+@$(call inputs_signature,$(TOP_BACKEND_SETTINGS) MUTE_PNR=$(MUTE_PNR))

$(MUTE_PNR)/6_final.def: $(MUTE_START).odb $(MUTE_PNR)/cones.tcl $(TOP_BACKEND_VIEWS) $(MUTE_PNR)/.8_mute.inputs
	@mkdir -p $(MUTE_PNR)/reports
	@echo "$(MUTE_PNR): $(@F)"
	@$(MUTE_ENV) $(PNR) $(TOP_FLOW)/mute_eco.tcl > $(MUTE_PNR)/8_mute.log 2>&1 \
	  || { tail -n 25 $(MUTE_PNR)/8_mute.log; exit 1; }
	@cat $(MUTE_PNR)/reports/8_mute_eco.rpt

$(MUTE_PNR)/.6_final_gds.inputs: scripts/gds_merge.py scripts/gds_merge_top.py FORCE
	+@$(call inputs_signature,TOP_MERGE_OPTIONS="$(TOP_MERGE_OPTIONS)" SLICE_GDS=$(SLICE_GDS))

$(MUTE_PNR)/6_final.gds: $(MUTE_PNR)/6_final.def $(SLICE_GDS) $(MUTE_PNR)/.6_final_gds.inputs
	@echo "$(MUTE_PNR): $(@F)"
	@{ $(PYTHON_EXE) scripts/gds_merge.py --def $< $(TOP_MERGE_OPTIONS) \
	     --out $(MUTE_PNR)/6_final_bare.gds && \
	   $(PYTHON_EXE) scripts/gds_merge_top.py --gds $(MUTE_PNR)/6_final_bare.gds \
	     --block mix_slice=$(SLICE_GDS) --out $@; } > $(MUTE_PNR)/6_final_gds.log 2>&1 \
	  || { tail -n 25 $(MUTE_PNR)/6_final_gds.log; exit 1; }

# The frozen-layout check of the ECO's sign-off excepts the cells that the
# ECO removed, by name. mute-frozen writes them into the configuration, and
# mute-frozen-check stops a sign-off whose layout removed others.
.PHONY: mute-frozen mute-frozen-check
mute-frozen: $(MUTE_PNR)/6_final.def
	$(PYTHON_EXE) scripts/frozen_except.py --removed $(MUTE_PNR)/8_mute_removed.txt --toml signoff/mix_engine_mute.toml

mute-frozen-check: $(MUTE_PNR)/6_final.def
	$(PYTHON_EXE) scripts/frozen_except.py --check --removed $(MUTE_PNR)/8_mute_removed.txt --toml signoff/mix_engine_mute.toml
