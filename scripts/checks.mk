# ----------------------------------------------------------------------------
# checks.mk : the project's own checks of netlists and layouts
# ----------------------------------------------------------------------------
PYTHON     ?= python3
CHECKS_DIR ?= $(BUILD)/checks

.PHONY: checks check-unknowns check-scan-shift check-targets check-floorplan flat-timing check-faults

checks: check-unknowns check-scan-shift check-targets check-floorplan flat-timing hold-buffers clock-budget

# ============================================================================
# Unknowns after reset, on the RTL
# ============================================================================

# Sources to replace, as SOURCE=REPLACEMENT
UNKNOWNS_SWAP ?=

check-unknowns:
	SIM="$(SIM)" scripts/check_unknowns --out $(CHECKS_DIR)/unknowns $(addprefix --swap ,$(UNKNOWNS_SWAP))

# ============================================================================
# Scan shift, on the stitched netlists
# ============================================================================

SCAN_SLICE_NETLIST ?= $(BUILD)/mix_slice/pnr/6_final.v
SCAN_SLICE_REPORT  ?= $(BUILD)/mix_slice/pnr/5_stitch.log
SCAN_TOP_NETLIST   ?= $(BUILD)/mix_engine/pnr/6_final.v
SCAN_TOP_REPORT    ?= $(BUILD)/mix_engine/pnr/4_stitch.log

check-scan-shift:
	SIM="$(SIM)" scripts/check_scan_shift --out $(CHECKS_DIR)/scan_shift \
	  --slice-netlist $(SCAN_SLICE_NETLIST) --slice-report $(SCAN_SLICE_REPORT) \
	  --top-netlist $(SCAN_TOP_NETLIST) --top-report $(SCAN_TOP_REPORT)

# ============================================================================
# SLVT share and partial-sum stages, on the final netlists and DEFs
# ============================================================================

# Each name is given without its .v and .def
TARGETS_SLICE ?= $(BUILD)/mix_slice/pnr/6_final
TARGETS_TOP   ?= $(BUILD)/mix_engine/pnr/6_final

check-targets:
	$(PYTHON) scripts/check_targets.py \
	  --slice-netlist $(TARGETS_SLICE).v --slice-def $(TARGETS_SLICE).def \
	  --top-netlist $(TARGETS_TOP).v --top-def $(TARGETS_TOP).def

# ============================================================================
# Floorplan and scan targets, on the routed layouts
# ============================================================================

FLOORPLAN_SLICE_DEF ?= $(BUILD)/mix_slice/pnr/6_final.def
FLOORPLAN_TOP_DEF   ?= $(BUILD)/mix_engine/pnr/6_final.def
FLOORPLAN_SLICE_LEF ?= $(BUILD)/mix_slice/views/mix_slice.lef

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py slice $(FLOORPLAN_SLICE_DEF)
	$(PYTHON) scripts/check_floorplan.py top --lef $(FLOORPLAN_SLICE_LEF) $(FLOORPLAN_TOP_DEF)

# ============================================================================
# Flat timing of both levels, on the signed-off layouts
# ============================================================================

FLAT_TOP_NETLIST      ?= $(BUILD)/signoff/mix_engine/layout/final.v
FLAT_SLICE_NETLIST    ?= $(BUILD)/signoff/mix_slice/layout/final.v
FLAT_TOP_PARASITICS   ?= $(BUILD)/signoff/mix_engine/parasitics
FLAT_SLICE_PARASITICS ?= $(BUILD)/signoff/mix_slice/parasitics
FLAT_OPTIONS          ?=

# The router's log goes beside the reports rather than into the root
flat-timing: PNR_LOG = $(CHECKS_DIR)/flat_timing/run.log
flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat_timing
	PNR="$(PNR)" scripts/flat_timing --out $(CHECKS_DIR)/flat_timing \
	  --top-netlist $(FLAT_TOP_NETLIST) --slice-netlist $(FLAT_SLICE_NETLIST) \
	  --top-parasitics $(FLAT_TOP_PARASITICS) --slice-parasitics $(FLAT_SLICE_PARASITICS) $(FLAT_OPTIONS)

# ============================================================================
# Hold buffers by endpoint and clock arrivals, on the final layouts
# ============================================================================

# A report, not a check against targets: it fails only where it cannot
# count. Each layout is named without its extension. Sign-off's own
# extraction can stand in for the flow's, for example
# HOLD_SLICE_SPEF=$(BUILD)/signoff/mix_slice/parasitics/FF.spef.
HOLD_SLICE      ?= $(BUILD)/mix_slice/pnr/6_final
HOLD_TOP        ?= $(BUILD)/mix_engine/pnr/6_final
HOLD_SLICE_SPEF ?= $(HOLD_SLICE).spef
HOLD_TOP_SPEF   ?= $(HOLD_TOP).spef
HOLD_SLICE_SDC  ?= $(SLICE_VIEWS_SDC)
HOLD_DIR         = $(CHECKS_DIR)/hold_buffers

# At most 300 hold buffers at each level, a target of release 1.5
HOLD_LIMIT      ?= 300

# Arguments: environment, level, layout, parasitics
hold_buffers = @mkdir -p $(HOLD_DIR); \
               $(1) HOLD_DB=$(3).odb HOLD_SPEF=$(4) HOLD_REPORT=$(HOLD_DIR)/$(2).rpt HOLD_LIMIT=$(HOLD_LIMIT) \
               $(PNR) scripts/hold_buffers.tcl > $(HOLD_DIR)/$(2).log 2>&1 \
               || { grep 'hold_buffers: FAIL' $(HOLD_DIR)/$(2).log || tail -n 20 $(HOLD_DIR)/$(2).log; exit 1; }; \
               grep '^hold_buffers: ' $(HOLD_DIR)/$(2).log

.PHONY: hold-buffers hold-buffers-slice hold-buffers-top
hold-buffers: hold-buffers-slice hold-buffers-top

hold-buffers-slice: PNR_LOG = $(HOLD_DIR)/mix_slice.run.log
hold-buffers-slice:
	$(call hold_buffers,$(SLICE_BACKEND_ENV) FLOW_SDC=$(HOLD_SLICE_SDC),mix_slice,$(HOLD_SLICE),$(HOLD_SLICE_SPEF))

hold-buffers-top: PNR_LOG = $(HOLD_DIR)/mix_engine.run.log
hold-buffers-top:
	$(call hold_buffers,$(TOP_BACKEND_ENV),mix_engine,$(HOLD_TOP),$(HOLD_TOP_SPEF))

# ============================================================================
# Slice clock budget at the port registers, on the routed slice
# ============================================================================

BUDGET_SLICE    ?= $(BUILD)/mix_slice/pnr/6_final
BUDGET_SPEF     ?= $(BUDGET_SLICE).spef
BUDGET_SDC      ?= $(SLICE_VIEWS_SDC)
BUDGET_OVERRIDE ?=
BUDGET_DIR       = $(CHECKS_DIR)/clock_budget

.PHONY: clock-budget
clock-budget: PNR_LOG = $(BUDGET_DIR)/run.log
clock-budget:
	@mkdir -p $(BUDGET_DIR)
	@$(SLICE_BACKEND_ENV) FLOW_SDC=$(BUDGET_SDC) BUDGET_DB=$(BUDGET_SLICE).odb BUDGET_SPEF=$(BUDGET_SPEF) \
	  BUDGET_OVERRIDE="$(BUDGET_OVERRIDE)" $(PNR) scripts/clock_budget.tcl > $(BUDGET_DIR)/clock_budget.log 2>&1 \
	  || { grep 'clock_budget: ' $(BUDGET_DIR)/clock_budget.log || tail -n 20 $(BUDGET_DIR)/clock_budget.log; exit 1; }
	@grep '^clock_budget: ' $(BUDGET_DIR)/clock_budget.log

# ============================================================================
# Each check on its bad input
# ============================================================================

# Every check must fail here, and with the miss that its input was made for
FAULTS_DIR = $(CHECKS_DIR)/faults

check-faults:
	@mkdir -p $(FAULTS_DIR)
	@! $(MAKE) --no-print-directory check-unknowns CHECKS_DIR=$(FAULTS_DIR) \
	    UNKNOWNS_SWAP=rtl/spine/frame_timer.sv=tests/faults/check_unknowns_frame_timer.sv \
	    > $(FAULTS_DIR)/unknowns.log 2>&1 || { echo "check_unknowns passed its bad input"; exit 1; }
	@grep -q '^unknowns: psum_valid unknown' $(FAULTS_DIR)/unknowns.log \
	  && echo "check_unknowns: fails on tests/faults/check_unknowns_frame_timer.sv as it should"
	@! $(MAKE) --no-print-directory check-scan-shift CHECKS_DIR=$(FAULTS_DIR) \
	    SCAN_SLICE_NETLIST=tests/faults/check_scan_shift_slice.v \
	    SCAN_SLICE_REPORT=tests/faults/check_scan_shift_slice.rpt SCAN_TOP_NETLIST=none \
	    > $(FAULTS_DIR)/scan_shift.log 2>&1 || { echo "check_scan_shift passed its bad input"; exit 1; }
	@grep -q 'FAIL  slice chains *chain 7: ' $(FAULTS_DIR)/scan_shift.log \
	  && echo "check_scan_shift: fails on tests/faults/check_scan_shift_slice.v as it should"
	@! $(MAKE) --no-print-directory check-targets \
	    TARGETS_SLICE=tests/faults/check_targets_slice TARGETS_TOP=tests/faults/check_targets_top \
	    > $(FAULTS_DIR)/targets.log 2>&1 || { echo "check_targets passed its bad input"; exit 1; }
	@grep -q 'FAIL  SLVT share, slice' $(FAULTS_DIR)/targets.log \
	  && grep -q 'FAIL  register stages, u_slice_7 *8 from' $(FAULTS_DIR)/targets.log \
	  && echo "check_targets: fails on tests/faults/check_targets_* as it should"
	@! $(MAKE) --no-print-directory flat-timing CHECKS_DIR=$(FAULTS_DIR) \
	    FLAT_TOP_NETLIST=tests/faults/flat_timing_top.v FLAT_SLICE_NETLIST=tests/faults/flat_timing_slice.v \
	    FLAT_TOP_PARASITICS=none FLAT_SLICE_PARASITICS=none FLAT_OPTIONS=--ideal-clocks \
	    > $(FAULTS_DIR)/flat_timing.log 2>&1 || { echo "flat_timing passed its bad input"; exit 1; }
	@grep -q 'FAIL  func_SS *u_slice_0  setup .* u_slice_0/u_first/QN -> u_slice_0/u_last/D' $(FAULTS_DIR)/flat_timing.log \
	  && echo "flat_timing: fails on tests/faults/flat_timing_*.v as it should"
	@! $(MAKE) --no-print-directory flat-timing CHECKS_DIR=$(FAULTS_DIR)/unread \
	    FLAT_TOP_NETLIST=tests/faults/flat_timing_top.v FLAT_SLICE_NETLIST=tests/faults/flat_timing_slice.v \
	    FLAT_TOP_PARASITICS=none FLAT_SLICE_PARASITICS=none \
	    FLAT_OPTIONS="--ideal-clocks --modes func --corners SS --sdc-dir tests/faults/flat_timing_sdc" \
	    > $(FAULTS_DIR)/flat_timing_sdc.log 2>&1 || { echo "flat_timing passed a constraint that names nothing"; exit 1; }
	@grep -q "constraints: .*port 'test_mode' not found" $(FAULTS_DIR)/flat_timing_sdc.log \
	  && echo "flat_timing: fails on tests/faults/flat_timing_sdc as it should"
	@! $(PYTHON) scripts/pin_table.py --lef tests/faults/pin_table_slice.lef \
	    --func-sdc tests/faults/pin_table_func.sdc --shift-sdc constraints/mix_slice_shift.sdc \
	    --out $(FAULTS_DIR)/slice_pins.rst > $(FAULTS_DIR)/pin_table.log 2>&1 \
	  || { echo "pin_table passed its bad input"; exit 1; }
	@grep -q 'FAIL  smp_full is not on the east edge but north' $(FAULTS_DIR)/pin_table.log \
	  && grep -q 'FAIL  frame_start has no max or min input delay in func' $(FAULTS_DIR)/pin_table.log \
	  && echo "pin_table: fails on tests/faults/pin_table_* as it should"
	@! $(MAKE) --no-print-directory hold-buffers-slice CHECKS_DIR=$(FAULTS_DIR) \
	    HOLD_SLICE=$(FAULTS_DIR)/hold_buffers_cut HOLD_SLICE_SPEF=$(FAULTS_DIR)/hold_buffers_cut.spef \
	    HOLD_SLICE_SDC=tests/faults/hold_buffers_cut.sdc \
	    > $(FAULTS_DIR)/hold_buffers.log 2>&1 || { echo "hold_buffers passed its bad input"; exit 1; }
	@grep -q 'hold_buffers: FAIL  hold2: no timing path through hold2/Y' $(FAULTS_DIR)/hold_buffers.log \
	  && echo "hold_buffers: fails on tests/faults/hold_buffers_cut.v as it should"
	@! $(MAKE) --no-print-directory hold-buffers-slice CHECKS_DIR=$(FAULTS_DIR) HOLD_LIMIT=1 \
	    HOLD_SLICE=$(FAULTS_DIR)/hold_buffers_cut HOLD_SLICE_SPEF=$(FAULTS_DIR)/hold_buffers_cut.spef \
	    HOLD_SLICE_SDC=tests/faults/hold_buffers_cut.sdc \
	    > $(FAULTS_DIR)/hold_buffers_limit.log 2>&1 || { echo "hold_buffers passed a count above its limit"; exit 1; }
	@grep -q 'hold_buffers: FAIL  [0-9]* hold buffers in .*, above the limit of 1' $(FAULTS_DIR)/hold_buffers_limit.log \
	  && echo "hold_buffers: fails on a count above its limit as it should"
	@! $(MAKE) --no-print-directory hold-buffers-slice CHECKS_DIR=$(FAULTS_DIR) \
	    HOLD_SLICE=$(FAULTS_DIR)/hold_buffers_cut HOLD_SLICE_SPEF=$(FAULTS_DIR)/no_such.spef \
	    HOLD_SLICE_SDC=tests/faults/hold_buffers_cut.sdc \
	    > $(FAULTS_DIR)/hold_buffers_spef.log 2>&1 || { echo "hold_buffers passed a missing SPEF"; exit 1; }
	@grep -q 'hold_buffers: FAIL  .*/no_such.spef does not exist' $(FAULTS_DIR)/hold_buffers_spef.log \
	  && echo "hold_buffers: fails on a missing SPEF as it should"
	@! $(MAKE) --no-print-directory clock-budget CHECKS_DIR=$(FAULTS_DIR) \
	    BUDGET_SLICE=$(FAULTS_DIR)/hold_buffers_cut BUDGET_SPEF=$(FAULTS_DIR)/hold_buffers_cut.spef \
	    BUDGET_SDC=tests/faults/hold_buffers_cut.sdc \
	    > $(FAULTS_DIR)/clock_budget.log 2>&1 || { echo "clock_budget passed its bad input"; exit 1; }
	@grep -q "clock_budget: FAIL  SS: the port registers' mean arrival is [0-9.]* ps against a budget of 280.0 ps" \
	    $(FAULTS_DIR)/clock_budget.log \
	  && echo "clock_budget: fails on the small slice of tests/faults/hold_buffers_cut.v as it should"
	@sed '/^ *- spare_0_low /s/ ( spare_0_nand_0 A )//' $(SLICE_PNR)/5_stitch.def > $(FAULTS_DIR)/spare_open.def
	@! $(PYTHON) scripts/check_floorplan.py slice $(FAULTS_DIR)/spare_open.def > $(FAULTS_DIR)/spare_open.log 2>&1 \
	  || { echo "check_floorplan passed a spare input left open"; exit 1; }
	@grep -q '^FAIL  spare ties .*spare_0_nand_0/A is on None' $(FAULTS_DIR)/spare_open.log \
	  && echo "check_floorplan: fails on a spare input left open, as it should"

# The small slice of the hold count's fault, as a database with the
# parasitics of its one served net
check-faults: $(FAULTS_DIR)/hold_buffers_cut.odb

$(FAULTS_DIR)/hold_buffers_cut.odb: tests/faults/hold_buffers_cut.tcl tests/faults/hold_buffers_cut.v
	@mkdir -p $(@D)
	@$(SLICE_BACKEND_ENV) FAULT_DB=$@ FAULT_SPEF=$(@D)/hold_buffers_cut.spef \
	  $(PNR) $< > $(@D)/hold_buffers_cut.log 2>&1 || { tail -n 20 $(@D)/hold_buffers_cut.log; exit 1; }
