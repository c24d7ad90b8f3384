# ----------------------------------------------------------------------------
# cts.tcl : engine clock trunk, trees, timing and hold repair
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] scenes.tcl]

read_scenes
read_db $::env(RESULTS_DIR)/4_stitch.odb
read_constraints
set_wire_values
set_dont_use $top_dont_use
source [file join [file dirname [info script]] dataflow.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc place_cell {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Floorplan
# ============================================================================

# The trunk climbs the middle of the strip between the two slice columns to
# the junction, midway between the clock pins of the first and the last
# slice row, so that the tree below it reaches both ends alike
set clock_net [[$block findBTerm clk] getNet]
set pin_box   [[$block findBTerm clk] getBBox]
set die       [$block getDieArea]

set slice_pins {}
set west_edge  [$die xMin]
set east_edge  [$die xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < [$die xMax] / 2} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
  lappend slice_pins [$inst findITerm clk]
}
set pin_heights [lmap iterm $slice_pins {
  expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}
}]
set strip_x    [expr {($west_edge + $east_edge) / 2}]
set junction_y [expr {([tcl::mathfunc::min {*}$pin_heights] + [tcl::mathfunc::max {*}$pin_heights]) / 2}]

# ============================================================================
# Sinks
# ============================================================================

# Bus output registers, at cycle 7 of the partial-sum path
set early {}
foreach bterm [$block getBTerms] {
  if {[string match out_* [$bterm getName]]} {
    lappend early {*}[driving_registers [$bterm getNet]]
  }
}
set early      [lsort -unique $early]
set early_pins [lmap inst $early {$inst findITerm CLK}]

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set trunk_cell [$db findMaster BUFx12f_ASAP7_75t_R]
set tree_cells [list -root_buf BUFx12f_ASAP7_75t_R \
                     -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}]

# Gates at their registers
foreach gate $gates {
  set x 0
  set y 0
  set loads 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      incr loads
    }
  }
  place_cell $gate [expr {$x / $loads}] [expr {$y / $loads}]
}
detailed_placement

# Gated trees first. Built in one call with the tree above, a gate's clock
# pin is balanced as if it were a register, which left the gated registers
# 30 ps behind the rest and 66 scan inputs short of hold at FF.
clock_tree_synthesis -clk_nets [lmap gate $gates {[[$gate findITerm GCLK] getNet] getName}] {*}$tree_cells

# One buffer drives every gate, so that the register tree balances the time
# behind it as one sink and scan paths from gate to gate share the clock
# down to that buffer
set x 0
set y 0
set gate_buffer [odb::dbInst_create $block $trunk_cell clk_gates_buffer]
set gate_net    [odb::dbNet_create $block clk_gates]
$gate_net setSigType CLOCK
[$gate_buffer findITerm Y] connect $gate_net
foreach gate $gates {
  set pin [$gate findITerm CLK]
  $pin disconnect
  $pin connect $gate_net
  lassign [$gate getLocation] gate_x gate_y
  set x [expr {$x + $gate_x}]
  set y [expr {$y + $gate_y}]
}
place_cell $gate_buffer [expr {$x / [llength $gates]}] [expr {$y / [llength $gates]}]
detailed_placement

set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && $iterm ni $early_pins && $iterm ni $slice_pins} {
    lappend register_pins $iterm
  }
}

# ============================================================================
# Trunks
# ============================================================================

# clk climbs from its pin on the south edge to the junction with a buffer
# every 120 um at most. reg_clk climbs beside it in the same steps, and its
# tree starts at the junction's height too, so that both clocks reach the
# south band through the same wire and cells and stay together at every
# corner. Buffers and nets are named apart, since SPEF readers take a node
# of a net that shares a buffer's name for a pin of the buffer.
set trunk_step [expr {120 * $dbu}]
set track      [expr {2 * $dbu}]

proc trunk {name net x y} {
  set block [ord::get_db_block]
  set box   [[lindex [$net getBTerms] 0] getBBox]
  set start [expr {[$box yMax] + 2 * $::dbu}]
  set steps [expr {int(ceil(double($y - $start) / $::trunk_step))}]
  set buffers {}
  for {set index 0} {$index <= $steps} {incr index} {
    set inst [odb::dbInst_create $block $::trunk_cell ${name}_trunk_buffer_$index]
    set out  [odb::dbNet_create $block ${name}_trunk_$index]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    if {$index == 0} {
      place_cell $inst [expr {([$box xMin] + [$box xMax]) / 2}] $start
    } else {
      place_cell $inst $x [expr {$start + ($y - $start) * $index / $steps}]
    }
    lappend buffers $inst
    lappend ::trunk_buffers $inst
    set net $out
  }
  puts [format "%s trunk: %d buffers to (%.1f, %.1f) um" $name [llength $buffers] \
    [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  return $net
}

# A buffer at a point, driving the given sinks from its own net
proc branch {name input x y sinks} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block $::trunk_cell ${name}_buffer]
  set net   [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  place_cell $inst $x $y
  return $net
}

set trunk_buffers {}
set junction_net  [trunk clk $clock_net $strip_x $junction_y]
set reg_clk_net  [[$block findBTerm reg_clk] getNet]
set reg_clk_pins [lmap iterm [$reg_clk_net getITerms] {
  expr {[$iterm isInputSignal] ? $iterm : [continue]}
}]
set reg_clk_root [branch reg_clk_root [trunk reg_clk $reg_clk_net [expr {$strip_x - $track}] $junction_y] \
                    [expr {$strip_x - $track}] $junction_y $reg_clk_pins]

# ============================================================================
# Branches
# ============================================================================

# The junction feeds the slices, the spine's registers, the clock gates and
# the bus output registers, each on a branch of its own. A tree built over
# the slices and the registers together put the slices' insertion delay
# into every register's own branch, which left paths between registers
# without common clock for most of their latency. The registers' root is
# padded instead, once, to the slices' registers. The south band stays on
# the registers' tree: on a root of its own it drifted 20 ps from the strip
# between the estimates and the extracted wires.
set register_net [branch clk_registers $junction_net $strip_x $junction_y $register_pins]
set gated_net    [branch clk_gated $junction_net $strip_x $junction_y [list [$gate_buffer findITerm A]]]
set early_net    [branch clk_early $junction_net $strip_x $junction_y $early_pins]

# The slices hang on an H of their own. An arm leaves the junction for each
# side and ends midway between that side's rows, where a buffer drives a tap
# at each row's clock pins, between its two slices. Every pin is then as far
# from the junction as the next, through the same cells.
set rows {}
foreach iterm $slice_pins {
  dict lappend rows [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}] $iterm
}
set arms {}
foreach height [lsort -integer [dict keys $rows]] {
  dict lappend arms [expr {$height < $junction_y ? "south" : "north"}] $height
}
set row 0
dict for {side heights} $arms {
  set pair_y   [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
  set arm_net  [branch clk_slices_$side $junction_net $strip_x $junction_y {}]
  set pair_net [branch clk_slices_${side}_pair $arm_net $strip_x $pair_y {}]
  foreach height $heights {
    branch clk_slices_row$row $pair_net $strip_x $height [dict get $rows $height]
    incr row
  }
}
puts [format "junction at (%.1f, %.1f) um: %d slice pins in %d rows, %d registers, %d gates, %d bus output registers early" \
  [expr {double($strip_x) / $dbu}] [expr {double($junction_y) / $dbu}] [llength $slice_pins] \
  [dict size $rows] [llength $register_pins] [llength $gates] [llength $early_pins]]
detailed_placement
foreach inst $trunk_buffers {
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}

# ============================================================================
# Trees
# ============================================================================

clock_tree_synthesis -clk_nets [list [$register_net getName] [$early_net getName] [$reg_clk_root getName]] \
  {*}$tree_cells
detailed_placement

# ============================================================================
# Timing repair behind the tree
# ============================================================================

# Port budgets count from the tree's mean arrival, so the constraints are
# read again once the clocks are propagated and the roots matched
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
match_clock_roots -placement
read_constraints
estimate_parasitics -placement

# Hold is left to the extracted wires of the routing stage. Repaired here on
# the estimates, with a margin of 10 ps, it left the repaired ends 15 to 40 ps
# over their target once routed, most of them ports and the reg_clk to clk
# crossing, and put in 800 buffers where 500 serve. The setup repair still
# pads ends that miss hold (48 BUFx2 on the sample inputs and the reset
# synchronizers), which are taken out again.
repair_design
repair_timing -setup -setup_margin 10
remove_hold_padding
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
foreach scene {func_ss func_ff shift_ss shift_ff} {
  report_checks -path_delay max -scenes $scene -group_path_count 1 -format end
  report_checks -path_delay min -scenes $scene -group_path_count 1 -format end
}

# Arrivals at SS and FF: the spine's mean, the registers of each branch,
# reg_clk's registers and the slices' clock pins, whose own trees follow
set report $::env(REPORTS_DIR)/5_cts.rpt
tee -file $report {report_clock_latency -scenes func_ss -include_internal_latency}
set file [open $report a]
puts $file [format "\n%-44s %9s %9s" "" "SS (ps)" "FF (ps)"]
puts $file [format "%-44s %9.1f %9.1f" "clk mean arrival at the registers" \
  [mean_clock_arrival clk func_ss] [mean_clock_arrival clk func_ff]]
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(clk_registers|clk_early|clk_gated)_buffer$} [$inst getName] -> name]} {
    dict set groups "$name registers" [register_clock_pins [root_net [$inst getName]]]
  }
}
dict set groups "reg_clk registers" [all_registers -clock reg_clk -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set groups "[$inst getName]/clk" [get_pins [$inst getName]/clk]
  }
}
foreach name [lsort -dictionary [dict keys $groups]] {
  set pins [dict get $groups $name]
  puts $file [format "%-44s %9.1f %9.1f" $name [mean_latency $pins func_ss] [mean_latency $pins func_ff]]
}
puts $file ""
close $file
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

write_db  $::env(RESULTS_DIR)/5_cts.odb
write_def $::env(RESULTS_DIR)/5_cts.def
