# ----------------------------------------------------------------------------
# eco.tcl : last repairs of the routed slice on extracted wires
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. common eco_checks.tcl]

read_corners {SS FF}
read_db $::env(RESULTS_DIR)/7_route.odb
set_wire_values
set_dont_use $slice_dont_use

# The port budgets follow the mean clock arrival on the extracted wires. The
# repair stages' extra hold margin on inputs is left out, since the ECO
# mends only what sign-off would see.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints

set report $::env(REPORTS_DIR)/8_eco.rpt
file delete $report
set before [eco_violations {ss} {ff}]
eco_report $report "routed" $before

# ============================================================================
# Repair
# ============================================================================

# Only a routed layout that still misses is changed. The repaired cells are
# placed and routed incrementally, and every other wire stays.
if {[eco_count $before] > 0} {
  remove_fillers
  global_route -start_incremental
  repair_design
  if {[dict get $before setup] > 0} {
    repair_timing -setup -setup_margin 2
  }
  if {[dict get $before hold] > 0} {
    repair_timing -hold -hold_margin 2 -hold_missed_only
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/8_eco_congestion.rpt
  filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
                    DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_*
                    FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement
  detailed_route -output_drc $::env(REPORTS_DIR)/8_eco_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
  check_antennas

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  read_constraints
  eco_report $report "after the ECO" [eco_violations {ss} {ff}]
}

write_db $::env(RESULTS_DIR)/8_eco.odb
