# ----------------------------------------------------------------------------
# stitch_checks.tcl : flow checks and netlist of the stitched slice
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common flow_checks.tcl]

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_stitch.odb

# Functional constraints, judged for unmatched names
read_flow_sdc $::env(SDC_FILE)
flow_checks

# The netlist goes elsewhere when a bad input is being tried
if {[info exists ::env(CHECKS_NETLIST)]} {
  write_verilog $::env(CHECKS_NETLIST)
} else {
  write_verilog $::env(RESULTS_DIR)/5_stitch.v
}
