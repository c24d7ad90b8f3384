# ----------------------------------------------------------------------------
# eco.tcl : last repairs of the routed slice on extracted wires
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_budget.tcl]
source [file join [file dirname [info script]] .. common extraction.tcl]
source [file join [file dirname [info script]] .. common eco_checks.tcl]

read_corners {SS FF}
read_db $::env(RESULTS_DIR)/7_route.odb
set_wire_values
set_dont_use $slice_dont_use

# The port budgets follow the mean clock arrival on the extracted wires
read_extracted_parasitics routed
set ::clock_tree_built 1
read_constraints
add_input_hold_margin

# The specification asks for 5 ps of hold at each level, and 2 ps more are
# kept for the reference registers of the port budgets, which sign-off
# chooses one corner at a time
set hold_floor 7.0

set report $::env(REPORTS_DIR)/8_eco.rpt
file delete $report
set counts [eco_violations {ss} {ff} $hold_floor]
eco_report $report "routed" $counts

# ============================================================================
# Clock budget
# ============================================================================

# The tree stage aimed at the budget on estimated wires. Where the extracted
# wires leave the port registers' mean more than 4 ps off it,
# pads at the root are set again, with each corner's difference between
# the estimated and the extracted wires measured here, and routed.
set budget_registers [port_registers]
lassign [budget_distance $budget_registers {ss 0.0 ff 0.0}] budget_off budget_text
puts "clock budget, routed:$budget_text"
if {$budget_off > 0.8} {
  set extracted {}
  dict for {scene budget} $slice_clock_budget {
    dict set extracted $scene [lindex [port_clock_arrival $budget_registers $scene] 0]
  }
  estimate_parasitics -placement
  set offsets {}
  dict for {scene mean} $extracted {
    dict set offsets $scene [expr {[lindex [port_clock_arrival $budget_registers $scene] 0] - $mean}]
  }
  remove_fillers
  global_route -start_incremental
  hold_clock_budget eco $offsets -placement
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

  read_extracted_parasitics budget
  read_constraints
  add_input_hold_margin
  lassign [budget_distance $budget_registers {ss 0.0 ff 0.0}] budget_off budget_text
  puts "clock budget, routed again:$budget_text"
  set counts [eco_violations {ss} {ff} $hold_floor]
  eco_report $report "after the clock budget" $counts
}

# ============================================================================
# Hold cells left over
# ============================================================================

# The tree and route stages repair hold on estimated wires, which put the
# clock 30 ps late at SS, and on the extracted wires many of their cells
# hold 30 ps or more beyond the floor (trial gate-12). A cell comes out
# where the worst hold path through it keeps the floor and 3 ps more once
# its own delay is gone, one cell for each endpoint, and the round below
# routes the change and repairs whatever it broke.
proc hold_cell_delay {cell} {
  with_output_to_variable text {report_arrival -scene ff -digits 3 [get_pins $cell/A]}
  regexp {\(clk \^\) r ([-0-9.]+):} $text -> input
  with_output_to_variable text {report_arrival -scene ff -digits 3 [get_pins $cell/Y]}
  regexp {\(clk \^\) r ([-0-9.]+):} $text -> output
  if {![info exists input] || ![info exists output]} {
    return ""
  }
  expr {$output - $input}
}

set spare_holds {}
set spare_ends  {}
foreach cell [get_cells -quiet hold*] {
  set name [get_full_name $cell]
  if {![regexp {^hold\d+$} $name]} {
    continue
  }
  set path [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner ff] 0]
  set delay [hold_cell_delay $name]
  if {$path eq "" || $delay eq ""} {
    continue
  }
  set end [get_full_name [get_property $path endpoint]]
  if {[get_property $path slack] - $delay > $hold_floor + 3.0 && [lsearch -exact $spare_ends $end] < 0} {
    lappend spare_holds $cell
    lappend spare_ends $end
  }
}
puts "hold cells left over: [llength $spare_holds] of [llength [get_cells -quiet hold*]]"
if {[llength $spare_holds]} {
  remove_fillers
  global_route -start_incremental
  remove_buffers $spare_holds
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

  read_extracted_parasitics spare_holds
  read_constraints
  add_input_hold_margin
  set counts [eco_violations {ss} {ff} $hold_floor]
  eco_report $report "after [llength $spare_holds] hold cells out" $counts
}

# ============================================================================
# Repair
# ============================================================================

# Only a routed layout that still misses is changed. The repaired cells are
# placed and routed incrementally, and every other wire stays. A repaired
# net's slack is estimated before it is routed, so the round is repeated up
# to three times.
for {set round 1} {$round <= 3 && [eco_count $counts] > 0} {incr round} {
  remove_fillers
  global_route -start_incremental
  repair_design
  if {[dict get $counts setup] > 0} {
    repair_timing -setup -setup_margin 2
  }
  if {[dict get $counts hold] > 0} {
    repair_hold -hold_margin $hold_floor -hold_beyond 3 -hold_missed_only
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

  read_extracted_parasitics round_$round
  read_constraints
  add_input_hold_margin
  set counts [eco_violations {ss} {ff} $hold_floor]
  eco_report $report "after round $round" $counts
  report_checks -path_delay min -corner ff -group_path_count 3 -digits 1
}

write_db $::env(RESULTS_DIR)/8_eco.odb
