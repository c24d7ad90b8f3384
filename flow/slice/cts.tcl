# ----------------------------------------------------------------------------
# cts.tcl : slice clock tree, timing and hold repair
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_budget.tcl]

read_corners {SS FF}
read_db $::env(RESULTS_DIR)/5_stitch.odb
read_constraints
set_wire_values
set_dont_use $slice_dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Clock tree
# ============================================================================

# Each memory is clocked through a clock gate of its own, enabled by its
# chip enable. The tree builder would give the gates a tree of their own,
# which clocks the memories well ahead of the flip-flops and costs hold
# buffers on every macro input, so the gates are taken off the clock before
# the tree is built. Each gate is then placed beside its macro's clock pin,
# fed from the level above the register leaves, which brings the memory's
# clock in with the registers' until the lead below is set.
set clock_net [[$block findBTerm clk] getNet]
set macro_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set gated_net [[$inst findITerm clk] getNet]
    set driver    [$gated_net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName] is not clocked through a clock gate"
    }
    set gate [$driver getInst]
    if {[llength [$gated_net getITerms]] != 2} {
      error "[$gate getName] clocks more than [$inst getName]"
    }
    set gate_clock [$gate findITerm CLK]
    if {[$gate_clock getNet] ne $clock_net} {
      error "[$gate getName] is not clocked by clk"
    }
    $gate_clock disconnect
    lappend macro_gates [list $gate $inst]
  }
}

# Each register clock gate sits at the middle of the registers that it
# clocks, so that its branch of the tree is short and its arrival near that
# of the ungated leaves around it
proc clock_gate_loads {gate} {
  set found {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend found $inst
      }
    }
  }
  return $found
}

set register_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  set loads [clock_gate_loads $inst]
  if {![llength $loads]} {
    error "[$inst getName] clocks nothing"
  }
  set x 0
  set y 0
  foreach load $loads {
    lassign [$load getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $inst setPlacementStatus PLACED
  lappend register_gates $inst
}
detailed_placement
puts "register clock gates: [llength $register_gates] placed at their registers"

# With three quarters of the registers behind 66 gates, the builder's own
# limit of 100 ps let the leaves spread over 33 ps at FF (trial gate-9),
# which cost hold cells on every kind of path, so the skew is bounded
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -max_skew 15

# Nets of the ungated tree, and those among them that drive leaf buffers
set tree_nets {}
set feeds     {}
set pending   [list $clock_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set leaves 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set out_net [[$inst findITerm Y] getNet]
    lappend pending $out_net
    foreach load [$out_net getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
        incr leaves
        break
      }
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
    lappend tree_nets [list $x $y $net]
    if {$leaves} {
      lappend feeds [list $x $y $net]
    }
  }
}
if {![llength $feeds]} {
  error "the clock tree has no level above its register leaves"
}

# The gate drives the macro's 25 fF clock pin alone, where the ICGx1 of the
# netlist gave a slow edge
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach pair $macro_gates {
  lassign $pair gate macro
  lassign [[$macro findITerm clk] getAvgXY] found x y
  set best {}
  foreach feed $feeds {
    lassign $feed feed_x feed_y net
    set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  $gate swapMaster $gate_master
  [$gate findITerm CLK] connect [lindex $best 1]
  set box [$macro getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - 3 * $dbu}]
  } else {
    set x [expr {[$box xMax] + $dbu}]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
global_connect
detailed_placement

# ============================================================================
# Memory clock lead
# ============================================================================

# A memory needs 50 ps of hold on every input, at every corner, and its
# writing registers give little of it when the memory is clocked with them:
# two or three hold buffers a pin. Each memory is therefore clocked ahead of
# its registers by what hold at FF asks for, as far as the setup slack of
# its write paths at SS allows, since those lose what the read paths gain.
# The lead is taken by feeding its gate from a higher level of the tree.
set lead_hold_target 15.0
set lead_setup_keep  40.0

estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

proc late_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return $late
}

proc macro_pins {macro direction} {
  set pins {}
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction
        && [$mterm getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins "[$macro getName]/[$mterm getName]"]
    }
  }
  return $pins
}

proc worst_slack {args} {
  set path [lindex [find_timing_paths {*}$args] 0]
  if {$path eq ""} {
    error "no timing path for $args"
  }
  get_property $path slack
}

# Arrival of each tree net at its driver, at both corners
set net_arrival {}
foreach candidate $tree_nets {
  set driver [[lindex $candidate 2] getFirstOutput]
  set pin    [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  dict set net_arrival [[lindex $candidate 2] getName] [list [late_arrival $pin ff] [late_arrival $pin ss]]
}

# The gate's own delay grows with the wire from a far feed, so the
# arrivals of the tree nets only rank the candidates. The nearest earlier
# nets are tried in turn on the estimated wires, and the one whose hold at
# FF comes nearest the target from above is kept, as long as the write
# paths and the gate's enable keep their setup allowance at SS.
set lead_candidates 12

# A second pass mends a memory whose feed took more load in the first
puts [format "%-32s %7s %7s %7s %7s %7s %7s  %s" Memory "Hold" "Write" "Enable" "Hold'" "Write'" "Enable'" "Fed from"]
foreach pair [concat $macro_gates $macro_gates] {
  lassign $pair gate macro
  set inputs  [macro_pins $macro INPUT]
  set enable  [get_pins "[$gate getName]/ENA"]
  set pin     [$gate findITerm CLK]
  set current [[$pin getNet] getName]
  set measure {
    list [worst_slack -to $inputs -path_delay min -corner ff] \
         [worst_slack -to $inputs -path_delay max -corner ss] \
         [worst_slack -to $enable -path_delay max -corner ss]
  }
  set before [eval $measure]
  set choice [concat $before [list $current 0]]
  if {[lindex $before 0] < $lead_hold_target} {
    lassign [dict get $net_arrival $current] current_ff current_ss
    lassign [$gate getLocation] x y
    set nearby {}
    dict for {name arrivals} $net_arrival {
      if {[lindex $arrivals 0] >= $current_ff} {
        continue
      }
      set net [$block findNet $name]
      lassign [[[$net getFirstOutput] getInst] getLocation] net_x net_y
      lappend nearby [list [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}] $name]
    }
    set best {}
    foreach candidate [lrange [lsort -real -index 0 $nearby] 0 [expr {$lead_candidates - 1}]] {
      lassign $candidate distance name
      $pin disconnect
      $pin connect [$block findNet $name]
      estimate_parasitics -placement
      lassign [eval $measure] hold write enable_slack
      if {$write < $lead_setup_keep || $enable_slack < $lead_setup_keep} {
        continue
      }
      # Above the target the smallest hold wins, below it the largest
      set rank [expr {$hold >= $lead_hold_target ? $hold - $lead_hold_target : 1000.0 + $lead_hold_target - $hold}]
      if {$best eq "" || $rank < [lindex $best 0]} {
        set best [list $rank $hold $write $enable_slack $name $distance]
      }
    }
    $pin disconnect
    if {$best ne "" && [lindex $best 1] > [lindex $before 0]} {
      set choice [lrange $best 1 end]
      $pin connect [$block findNet [lindex $choice 3]]
    } else {
      $pin connect [$block findNet $current]
    }
    estimate_parasitics -placement
  }
  lassign $before hold write enable_slack
  lassign $choice new_hold new_write new_enable name distance
  puts [format "%-32s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %s, %.0f um" [$macro getName] \
    $hold $write $enable_slack $new_hold $new_write $new_enable $name $distance]
}
estimate_parasitics -placement

puts [format "%-32s %7s %7s %7s %7s %9s %9s" Memory "Hold" "Write" "Read" "Enable" "Clock FF" "Clock SS"]
foreach pair $macro_gates {
  lassign $pair gate macro
  set inputs [macro_pins $macro INPUT]
  set clock  [get_pins "[$macro getName]/clk"]
  puts [format "%-32s %7.1f %7.1f %7.1f %7.1f %9.1f %9.1f" [$macro getName] \
    [worst_slack -to $inputs -path_delay min -corner ff] \
    [worst_slack -to $inputs -path_delay max -corner ss] \
    [worst_slack -from [macro_pins $macro OUTPUT] -path_delay max -corner ss] \
    [worst_slack -to [get_pins "[$gate getName]/ENA"] -path_delay max -corner ss] \
    [late_arrival $clock ff] [late_arrival $clock ss]]
}

# ============================================================================
# Scan order by clock leaf
# ============================================================================

# The chains were stitched by location before the tree existed, and more
# than a third of their links joined flip-flops on different leaf buffers,
# where the clock paths part early and on-chip variation takes about 10 ps
# of the shift path's hold. Every hold buffer on a scan input sat on such a
# link. Each chain keeps its flip-flops and ports, and is reordered so that
# the flip-flops of one leaf follow each other, leaves in the order in which
# the chain met them, and a short path inside each leaf.
set first_stage {sync[^.]*\.stage1}

proc scan_load {net} {
  set found   {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match BUF* $master] && ![string match clk* [$inst getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] > 1} {
    error "[$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# A chain end goes on a leaf whose arrival at FF lies within the window of
# the port registers' mean. The first such leaf met in search order goes to
# the end of the chain, else the leaf nearest the mean.
set end_window 6.0

proc end_rank {inst position} {
  set leaf [[[$inst findITerm CLK] getNet] getName]
  if {![dict exists $::leaf_middle $leaf]} {
    dict set ::leaf_middle $leaf [clock_pin_arrival [$inst getName] ff]
  }
  set off [expr {abs([dict get $::leaf_middle $leaf] - $::port_mean_ff)}]
  expr {$off <= $::end_window ? $position : 100000 + $off}
}

proc end_leaf {inst} {
  expr {[end_rank $inst 0] < 100000}
}

proc leaf_to_end {order search} {
  set chosen {}
  set position 0
  foreach inst $search {
    set rank [end_rank $inst $position]
    if {$chosen eq "" || $rank < [lindex $chosen 0]} {
      set chosen [list $rank $inst]
    }
    incr position
  }
  set leaf [[[lindex $chosen 1] findITerm CLK] getNet]
  set keep {}
  set move {}
  foreach member $order {
    if {[[$member findITerm CLK] getNet] eq $leaf} {
      lappend move $member
    } else {
      lappend keep $member
    }
  }
  concat $keep $move
}

# Clock gate above a leaf net, or the clock itself
set gate_change 8.0
set leaf_gates  {}

proc leaf_gate {net} {
  set name [$net getName]
  if {[dict exists $::leaf_gates $name]} {
    return [dict get $::leaf_gates $name]
  }
  set gate clk
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set driver [[$input getNet] getFirstOutput]
  }
  dict set ::leaf_gates $name $gate
  return $gate
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

estimate_parasitics -placement
set leaf_arrival {}
set leaf_middle  {}
set ends_outside 0
lassign [port_clock_arrival [port_registers] ff] port_mean_ff
set reordered 0
set links_before 0
set links_after 0
set wire_before 0
set wire_after 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set si   [scan_load $head]
  if {$si eq ""} {
    error "scan_in\[$chain\] reaches no scan input"
  }
  set head [$si getNet]
  set order {}
  while {$si ne ""} {
    set inst [$si getInst]
    lappend order $inst
    set si [scan_load [[$inst findITerm QN] getNet]]
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set out_pin [[[$out_net getFirstOutput] getInst] findITerm A]

  # Leaf by leaf from the chain's first flip-flop. The next leaf is the one
  # with the flip-flop nearest the last one placed, where each ps by which
  # the leaf is clocked after the current one counts as 4 um more, because
  # that ps comes off the link's hold. A leaf behind another clock gate
  # counts as 8 ps later, for the derate on the clock paths that the two no
  # longer share. Inside a leaf the nearest flip-flop comes next.
  set leaves {}
  foreach inst $order {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set new_order {}
  lassign [location [lindex $order 0]] x y
  set current_arrival [late_arrival [get_pins "[[lindex $order 0] getName]/CLK"] ff]
  set current_gate [leaf_gate [[[lindex $order 0] findITerm CLK] getNet]]
  while {[dict size $leaves]} {
    set best {}
    dict for {leaf members} $leaves {
      if {![dict exists $leaf_arrival $leaf]} {
        dict set leaf_arrival $leaf [late_arrival [get_pins "[[lindex $members 0] getName]/CLK"] ff]
      }
      set later [expr {max(0.0, [dict get $leaf_arrival $leaf] - $current_arrival)}]
      if {[leaf_gate [[[lindex $members 0] findITerm CLK] getNet]] ne $current_gate} {
        set later [expr {$later + $gate_change}]
      }
      foreach inst $members {
        lassign [location $inst] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y) + 4 * $dbu * $later}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $leaf]
        }
      }
    }
    set current_arrival [dict get $leaf_arrival [lindex $best 1]]
    set left [dict get $leaves [lindex $best 1]]
    set current_gate [leaf_gate [[[lindex $left 0] findITerm CLK] getNet]]
    dict unset leaves [lindex $best 1]
    while {[llength $left]} {
      set best 0
      set best_distance {}
      set position 0
      foreach inst $left {
        lassign [location $inst] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend new_order $inst
      lassign [location $inst] x y
    }
  }

  # Both ends of a chain are port registers, which sign-off holds within
  # 50 ps of the mean clock arrival. Some leaves came 46 ps late, far from
  # the root or behind a gate, so an end outside the window takes the
  # flip-flops of the nearest leaf inside it.
  if {![end_leaf [lindex $new_order end]]} {
    set new_order [leaf_to_end $new_order [lreverse $new_order]]
  }
  if {![end_leaf [lindex $new_order 0]]} {
    set end_net [[[lindex $new_order end] findITerm CLK] getNet]
    set search  [lmap inst $new_order { expr {[[$inst findITerm CLK] getNet] eq $end_net ? [continue] : $inst} }]
    if {[llength $search]} {
      set new_order [lreverse [leaf_to_end [lreverse $new_order] $search]]
    }
  }

  # A chain must not end on a synchronizer's first stage
  for {set last [expr {[llength $new_order] - 1}]} {$last > 0} {incr last -1} {
    if {![regexp $first_stage [string map {\\ {}} [[lindex $new_order $last] getName]]]} {
      break
    }
  }
  if {$last != [llength $new_order] - 1} {
    set tail      [lindex $new_order $last]
    set new_order [lreplace $new_order $last $last]
    lappend new_order $tail
  }

  foreach end [list [lindex $new_order 0] [lindex $new_order end]] {
    if {![end_leaf $end]} {
      incr ends_outside
    }
  }

  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  set net $head
  foreach inst $new_order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $out_pin disconnect
  $out_pin connect $net

  for {set index 1} {$index < [llength $order]} {incr index} {
    foreach {list counter length} [list $order links_before wire_before $new_order links_after wire_after] {
      set from [lindex $list [expr {$index - 1}]]
      set to   [lindex $list $index]
      if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
        incr $counter
      }
      lassign [location $from] from_x from_y
      lassign [location $to] to_x to_y
      set $length [expr {[set $length] + abs($from_x - $to_x) + abs($from_y - $to_y)}]
    }
  }
  incr reordered [llength $order]
}

# Buffers that fed only a scan input before are left without a load
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && ![string match clk* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}
puts [format "scan order: %d flip-flops, links between leaves %d before and %d after, link length %.0f um before and %.0f um after" \
  $reordered $links_before $links_after [expr {$wire_before / double($dbu)}] [expr {$wire_after / double($dbu)}]]
puts [format "scan order: %d chain ends outside %.1f ps of the port registers' mean at FF, %.1f ps" \
  $ends_outside $end_window $port_mean_ff]

# ============================================================================
# Clock budget at the port registers
# ============================================================================

# The estimated wires of this stage put the port registers 25.3 ps later at
# SS and 13.6 ps later at FF than the extracted wires of the routed slice
# did (trial gate-15), so the budget is aimed that much later here and set
# right on the extracted wires of the ECO stage.
hold_clock_budget cts {ss 25.3 ff 13.6} -placement
detailed_placement

# ============================================================================
# Timing repair behind the tree
# ============================================================================

# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that the clock is propagated
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
add_input_hold_margin
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_design
repair_timing -setup -setup_margin 10
repair_hold -hold_margin 5 -hold_missed_only
detailed_placement
check_placement

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_design_area
report_clock_skew
report_tns
report_tns -min
foreach corner {ss ff} {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
# Register clock gates: enable slack, registers and their arrivals
lassign [port_clock_arrival [port_registers] ss] port_mean_ss
lassign [port_clock_arrival [port_registers] ff] port_mean_ff
puts [format "port registers: mean arrival %.1f ps at SS and %.1f ps at FF" $port_mean_ss $port_mean_ff]
puts [format "%-40s %6s %8s %17s %17s" Gate Loads Enable "Leaves SS" "Leaves FF"]
foreach gate $register_gates {
  set name [$gate getName]
  set arrivals {ss {} ff {}}
  foreach load [clock_gate_loads $gate] {
    if {[[$load getMaster] isSequential]} {
      foreach scene {ss ff} {
        dict lappend arrivals $scene [clock_pin_arrival [$load getName] $scene]
      }
    }
  }
  set ss [dict get $arrivals ss]
  set ff [dict get $arrivals ff]
  puts [format "%-40s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $name [llength $ss] \
    [worst_slack -to [get_pins $name/ENA] -path_delay max -corner ss] \
    [tcl::mathfunc::min {*}$ss] [tcl::mathfunc::max {*}$ss] \
    [tcl::mathfunc::min {*}$ff] [tcl::mathfunc::max {*}$ff]]
}

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $::env(REPORTS_DIR)/6_cts.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(REPORTS_DIR)/6_cts.rpt

write_db  $::env(RESULTS_DIR)/6_cts.odb
