# ----------------------------------------------------------------------------
# eco.tcl : last repairs of the routed engine on extracted wires
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] .. common extraction.tcl]
source [file join [file dirname [info script]] .. common eco_checks.tcl]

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

# The bus output registers lead the spine's registers by 25 ps at SS. The
# tree stage sets that lead on estimates, one pad buffer at a time, and the
# extracted wires put it 10 to 30 ps off, where sign-off allows a port
# register 50 ps from the mean. The lead is kept between 10 and 40 ps here.
set lead_target 25.0
set lead_window {10.0 40.0}

proc early_lead {} {
  expr {[mean_latency [register_clock_pins [root_net clk_registers_buffer]] func_ss]
        - [mean_latency [register_clock_pins [root_net clk_early_buffer]] func_ss]}
}

proc lead_change {lead} {
  lassign $::lead_window low high
  expr {$lead > $high ? 1 : ($lead < $low ? -1 : 0)}
}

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
# Lead of the bus output registers
# ============================================================================

# One BUFx4 pad moves the lead by about 31 ps, more than the window is wide,
# so whole pads alone can step across the window and back (41.3 and 9.8 ps
# in turn at release 1.4). The lead is aimed at its target instead. Each
# buffer of the branch's root chain, the root buffer and its pads, is tried
# at every buffer size on the extracted wires, and the size that brings the
# lead nearest the target is kept. A whole pad goes in or out first only
# where no single size reaches the window.
set lead_sizes [lsort -unique [lmap cell [get_lib_cells */BUFx*_ASAP7_75t_R] {get_property $cell name}]]

# Root buffer and pads, from the junction to the tree
proc early_chain {} {
  set chain [list [[ord::get_db_block] findInst clk_early_buffer]]
  while {1} {
    set loads {}
    foreach iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set next [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![regexp {^clk_early_pad\d*$} [$next getName]]} {
      return [list $chain [lindex $loads 0]]
    }
    lappend chain $next
  }
}

proc rising_slew {pin} {
  with_output_to_variable text [list report_slews -scenes func_ss $pin]
  if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> fast slow]} {
    error "no rising slew at [get_full_name $pin]"
  }
  return $slow
}

# The pad on the long wire to the tree must not be made weaker. BUFx2 there
# met the lead but slowed the tree root's input edge from 85 to 140 ps at
# SS, so no size may slow that edge by more than 1 ps.
proc best_lead_size {} {
  lassign [early_chain] chain tree_pin
  set tree_pin [get_pins [[$tree_pin getInst] getName]/[[$tree_pin getMTerm] getName]]
  set slew_limit [expr {[rising_slew $tree_pin] + 1.0}]
  set lead  [early_lead]
  set best  [list "" "" "" $lead]
  set error [expr {abs($lead - $::lead_target)}]
  foreach inst $chain {
    set cell [get_cells [$inst getName]]
    set size [[$inst getMaster] getName]
    foreach trial_size $::lead_sizes {
      replace_cell $cell $trial_size
      set lead [early_lead]
      if {[rising_slew $tree_pin] <= $slew_limit && abs($lead - $::lead_target) < $error} {
        set best  [list [$inst getName] $size $trial_size $lead]
        set error [expr {abs($lead - $::lead_target)}]
      }
    }
    replace_cell $cell $size
  }
  return $best
}

proc whole_pad {change} {
  set early_net [root_net clk_early_buffer]
  if {$change > 0} {
    lassign [[[$early_net getFirstOutput] getInst] getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -net [$early_net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name clk_early_pad \
      -net_name clk_early_padded -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    return 1
  }
  set pads [lrange [lindex [early_chain] 0] 1 end]
  if {[llength $pads] == 0} {
    return 0
  }
  remove_buffers [get_cells [[lindex $pads 0] getName]]
  return 1
}

proc aim_early_lead {lead} {
  set change [lead_change $lead]
  set pads   0
  set best   [best_lead_size]
  while {$pads < 8 && [lead_change [lindex $best 3]] == $change && [whole_pad $change]} {
    incr pads
    set best [best_lead_size]
  }

  set steps {}
  if {$pads > 0} {
    lappend steps [format "%d %s %s" $pads [expr {$pads > 1 ? "pads" : "pad"}] \
      [expr {$change > 0 ? "added" : "removed"}]]
  }
  lassign $best name size trial_size trial_lead
  if {$name ne ""} {
    replace_cell [get_cells $name] $trial_size
    lappend steps [format "%s %s to %s" $name $size $trial_size]
  }
  lappend steps [format "%.1f ps by the extracted wires" $trial_lead]
  join $steps ", "
}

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
