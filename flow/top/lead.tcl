# ----------------------------------------------------------------------------
# lead.tcl : lead of the bus output registers on extracted wires
# ----------------------------------------------------------------------------
# The bus output registers lead the spine's registers by 25 ps at SS. The
# tree stage sets that lead on estimates, one pad buffer at a time, and the
# extracted wires put it 10 to 65 ps off, where sign-off allows a port
# register 50 ps from the mean. The route stage aims it on the extracted
# wires before hold is repaired, because a step moves the arrivals that hold
# is repaired against, and the ECO stage mends it only where it has left
# the window of 10 to 40 ps again.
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

