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
# brings its clock in with the registers'.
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

# Nets of the ungated tree that drive leaf buffers, which drive registers
set feeds   {}
set pending [list $clock_net]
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
  if {$leaves && $driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
    lappend feeds [list $x $y $net]
  }
}
if {![llength $feeds]} {
  error "the clock tree has no level above its register leaves"
}

set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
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
  puts [format "%-40s from %-28s %6.1f um away" [$macro getName] \
    [[lindex $best 1] getName] [expr {[lindex $best 0] / double($dbu)}]]
  incr index
}
global_connect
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
repair_timing -hold -hold_margin 10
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
