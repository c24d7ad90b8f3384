# ----------------------------------------------------------------------------
# eco.tcl : last repairs of the routed engine on extracted wires
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] .. common extraction.tcl]
source [file join [file dirname [info script]] .. common eco_checks.tcl]
source [file join [file dirname [info script]] lead.tcl]

read_scenes
read_db $::env(RESULTS_DIR)/6_route.odb
set ::clock_tree_built 1
read_constraints
set_wire_values
set_dont_use $top_dont_use

# Hold repair alone may take the library's delay cells, each of which gives
# the hold of three or four buffers. Other repairs would use them as weak
# buffers on long wires.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]

# The port budgets follow the mean clock arrival on the extracted wires
read_extracted_parasitics routed
read_constraints

# The specification asks for 5 ps of hold at each level, and 2 ps more are
# kept for the reference registers of the port budgets, which sign-off
# chooses one corner at a time
set hold_floor 7.0

proc report_lead {file stage lead step} {
  set handle [open $file a]
  puts $handle [format "%-14s bus output registers %5.1f ps ahead at SS%s" $stage $lead \
    [expr {$step eq "" ? "" : ", $step"}]]
  close $handle
  puts [format "eco: bus output registers %.1f ps ahead at SS" $lead]
}

set report $::env(REPORTS_DIR)/7_eco.rpt
file delete $report
set counts [eco_violations {func_ss shift_ss} {func_ff shift_ff} $hold_floor]
set lead   [early_lead]
eco_report $report "routed" $counts
report_lead $report "routed" $lead ""

# ============================================================================
# Repair
# ============================================================================

# Only a routed layout that still misses is changed. The repaired cells are
# placed and routed incrementally, and every other wire stays. A repaired
# net's slack is estimated before it is routed, so the round is repeated up
# to three times.
for {set round 1} {$round <= 3 && [eco_count $counts] + abs([lead_change $lead]) > 0} {incr round} {
  remove_fillers
  global_route -start_incremental
  set lead_step ""
  if {[lead_change $lead] != 0} {
    set lead_step [aim_early_lead $lead]
    puts "eco: lead step: $lead_step"
  }
  repair_design
  if {[dict get $counts setup] > 0} {
    repair_timing -setup -setup_margin 10
  }
  if {[dict get $counts hold] > 0} {
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_floor -setup_margin 10 -hold_beyond 3 -hold_missed_only
    set_dont_use $delay_cells
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/7_eco_congestion.rpt
  filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
                    DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_*
                    FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
  check_antennas

  read_extracted_parasitics round_$round
  read_constraints
  set counts [eco_violations {func_ss shift_ss} {func_ff shift_ff} $hold_floor]
  set lead   [early_lead]
  eco_report $report "after round $round" $counts
  report_lead $report "after round $round" $lead $lead_step
}

write_db $::env(RESULTS_DIR)/7_eco.odb
