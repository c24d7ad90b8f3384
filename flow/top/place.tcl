# ----------------------------------------------------------------------------
# place.tcl : timing-driven placement of the spine at SS
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(RESULTS_DIR)/2_pdn.odb
read_sdc $::env(SDC_FILE)
if {[llength [get_lib_cells -quiet */mix_slice]] == 0} {
  source [file join [file dirname [info script]] slice_budget.tcl]
}
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Clocks stay ideal until the tree is built. The pins keep release 1.3's
# places from the floorplan.
global_placement -skip_io -density $::env(PLACE_DENSITY)
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
source [file join [file dirname [info script]] place_reports.tcl]
