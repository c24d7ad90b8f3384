# ----------------------------------------------------------------------------
# eco_checks.tcl : violation counts that decide an ECO round
# ----------------------------------------------------------------------------

# Scenes whose worst setup slack is below zero or whose worst hold slack is
# below the hold floor, and pins over their slew, capacitance or fanout
# limits
proc eco_violations {setup_scenes hold_scenes {hold_floor 0.0}} {
  set counts {setup 0 hold 0 setup_wns 1e30 hold_wns 1e30 slew 0 capacitance 0 fanout 0}
  foreach scene $setup_scenes {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
    if {$slack < 0} {
      dict incr counts setup
    }
    dict set counts setup_wns [expr {min([dict get $counts setup_wns], $slack)}]
  }
  foreach scene $hold_scenes {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
    if {$slack < $hold_floor} {
      dict incr counts hold
    }
    dict set counts hold_wns [expr {min([dict get $counts hold_wns], $slack)}]
  }
  dict set counts slew        [sta::max_slew_violation_count]
  dict set counts capacitance [sta::max_capacitance_violation_count]
  dict set counts fanout      [sta::max_fanout_violation_count]
  return $counts
}

# Scenes and limits that miss
proc eco_count {counts} {
  expr {[dict get $counts setup] + [dict get $counts hold] + [dict get $counts slew] \
        + [dict get $counts capacitance] + [dict get $counts fanout]}
}

proc eco_report {file stage counts} {
  set handle [open $file a]
  puts $handle [format "%-14s setup WNS %7.1f ps (%d scenes missed), hold WNS %7.1f ps (%d), slew %d, capacitance %d, fanout %d" \
    $stage [dict get $counts setup_wns] [dict get $counts setup] [dict get $counts hold_wns] \
    [dict get $counts hold] [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
  close $handle
  puts [format "eco: %s: %d scenes or limits missed" $stage [eco_count $counts]]
}
