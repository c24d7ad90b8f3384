# ----------------------------------------------------------------------------
# cts.tcl : slice clock tree, timing and hold repair
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] corners.tcl]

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

# The tree builder would give the memories a tree of their own, which
# clocks them well ahead of the flip-flops and costs hold buffers on every
# macro input. Their clock pins are taken off the clock before the tree is
# built. Each pin loads 25 fF, so each memory then gets a buffer of its own
# beside the pin, fed from the level above the register leaves, which
# brings its clock in with the registers' until the lead below is set.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne $clock_net} {
      error "[$inst getName] is not clocked by clk"
    }
    $iterm disconnect
    lappend macro_clocks $iterm
  }
}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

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

set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set macro_buffers {}
set index 0
foreach iterm $macro_clocks {
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set best {}
  foreach feed $feeds {
    lassign $feed feed_x feed_y net
    set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_$index"]
  set net    [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $best 1]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$macro getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - 2 * $dbu}]
  } else {
    set x [expr {[$box xMax] + $dbu}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend macro_buffers [list $buffer $macro]
  incr index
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
# The lead is taken by feeding its buffer from a higher level of the tree.
set lead_hold_target 10.0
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

puts [format "%-32s %7s %7s %7s %7s %7s  %s" Memory "Hold" "Write" "Read" "Lead FF" "Lead SS" "Fed from"]
foreach pair $macro_buffers {
  lassign $pair buffer macro
  set inputs  [macro_pins $macro INPUT]
  set outputs [macro_pins $macro OUTPUT]
  set hold    [worst_slack -to $inputs -path_delay min -corner ff]
  set write   [worst_slack -to $inputs -path_delay max -corner ss]
  set read    [worst_slack -from $outputs -path_delay max -corner ss]
  set current [[[$buffer findITerm A] getNet] getName]
  lassign [dict get $net_arrival $current] current_ff current_ss

  # The lead that comes nearest the hold target within the setup
  # allowance, from a net close by. A shortfall costs most, a lead beyond
  # the target less, and each um of wire a little.
  set need  [expr {$lead_hold_target - $hold}]
  set allow [expr {$write - $lead_setup_keep}]
  lassign [$buffer getLocation] x y
  set choice [list 0.0 0.0 0 $current]
  if {$need > 0} {
    set ranked {}
    dict for {name arrivals} $net_arrival {
      lassign $arrivals at_ff at_ss
      set lead_ff [expr {$current_ff - $at_ff}]
      set lead_ss [expr {$current_ss - $at_ss}]
      if {$lead_ff <= 0 || $lead_ss > $allow} {
        continue
      }
      set net [$block findNet $name]
      lassign [[[$net getFirstOutput] getInst] getLocation] net_x net_y
      set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
      set cost [expr {2.0 * max(0.0, $need - $lead_ff) + 0.5 * max(0.0, $lead_ff - $need) + 0.1 * $distance}]
      lappend ranked [list $cost $lead_ff $lead_ss $distance $name]
    }
    if {[llength $ranked]} {
      lassign [lindex [lsort -real -index 0 $ranked] 0] cost lead_ff lead_ss distance name
      set choice [list $lead_ff $lead_ss $distance $name]
      set pin [$buffer findITerm A]
      $pin disconnect
      $pin connect [$block findNet $name]
    }
  }
  lassign $choice lead_ff lead_ss distance name
  puts [format "%-32s %7.1f %7.1f %7.1f %7.1f %7.1f  %s, %.0f um" [$macro getName] $hold $write $read \
    $lead_ff $lead_ss $name $distance]
}
estimate_parasitics -placement

puts [format "%-32s %7s %7s %7s %9s %9s" Memory "Hold" "Write" "Read" "Clock FF" "Clock SS"]
foreach pair $macro_buffers {
  lassign $pair buffer macro
  set inputs [macro_pins $macro INPUT]
  set clock  [get_pins "[$macro getName]/clk"]
  puts [format "%-32s %7.1f %7.1f %7.1f %9.1f %9.1f" [$macro getName] \
    [worst_slack -to $inputs -path_delay min -corner ff] \
    [worst_slack -to $inputs -path_delay max -corner ss] \
    [worst_slack -from [macro_pins $macro OUTPUT] -path_delay max -corner ss] \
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

proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

estimate_parasitics -placement
set leaf_arrival {}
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
  # that ps comes off the link's hold. Inside a leaf the nearest flip-flop
  # comes next.
  set leaves {}
  foreach inst $order {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set new_order {}
  lassign [location [lindex $order 0]] x y
  set current_arrival [late_arrival [get_pins "[[lindex $order 0] getName]/CLK"] ff]
  while {[dict size $leaves]} {
    set best {}
    dict for {leaf members} $leaves {
      if {![dict exists $leaf_arrival $leaf]} {
        dict set leaf_arrival $leaf [late_arrival [get_pins "[[lindex $members 0] getName]/CLK"] ff]
      }
      set later [expr {max(0.0, [dict get $leaf_arrival $leaf] - $current_arrival)}]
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
repair_timing -hold -hold_margin 5 -hold_missed_only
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
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $::env(REPORTS_DIR)/6_cts.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(REPORTS_DIR)/6_cts.rpt

write_db  $::env(RESULTS_DIR)/6_cts.odb
