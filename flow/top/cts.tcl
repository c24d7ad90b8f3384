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
# Trunk
# ============================================================================

# clk climbs the middle of the strip from its pin on the south edge to
# mid-height, with a buffer every 120 um. There it splits into the spine's
# own tree, which takes in the slices, and an early branch for the bus
# output registers. Buffers and nets are named apart, since SPEF readers
# take a node of a net that shares a buffer's name for a pin of the buffer.
set clock_net  [[$block findBTerm clk] getNet]
set pin_box    [[$block findBTerm clk] getBBox]
set slice_west [[$block findInst u_slice_0] getBBox]
set slice_east [[$block findInst u_slice_4] getBBox]
set strip_x    [expr {([$slice_west xMax] + [$slice_east xMin]) / 2}]
set die        [$block getDieArea]
set junction_y [expr {([$die yMin] + [$die yMax]) / 2}]
set trunk_step [expr {120 * $dbu}]
set trunk_cell [$db findMaster BUFx12f_ASAP7_75t_R]

set sinks [$clock_net getITerms]
set net   $clock_net
set y     [expr {[$pin_box yMax] + 2 * $dbu}]
set x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set index 0
set trunk {}
while {1} {
  set inst [odb::dbInst_create $block $trunk_cell clk_trunk_buffer_$index]
  set out  [odb::dbNet_create $block clk_trunk_$index]
  $out setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  place_cell $inst $x $y
  lappend trunk $inst
  set net $out
  if {$y >= $junction_y} {
    break
  }
  set x $strip_x
  set y [expr {min($y + $trunk_step, $junction_y)}]
  incr index
}
set junction_net $net

# Bus output registers, at cycle 7 of the partial-sum path
set early {}
foreach bterm [$block getBTerms] {
  if {[string match out_* [$bterm getName]]} {
    lappend early {*}[driving_registers [$bterm getNet]]
  }
}
set early [lsort -unique $early]

proc branch {name sinks} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block $::trunk_cell ${name}_buffer]
  set net   [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $::junction_net
  [$inst findITerm Y] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  place_cell $inst $::strip_x $::junction_y
  return $net
}

set early_pins {}
foreach inst $early {
  lappend early_pins [$inst findITerm CLK]
}
set spine_pins {}
foreach iterm $sinks {
  if {$iterm ni $early_pins} {
    lappend spine_pins $iterm
  }
}
set spine_net [branch clk_spine $spine_pins]
set early_net [branch clk_early $early_pins]
puts [format "trunk: %d buffers to (%.1f, %.1f) um, %d sinks on the spine tree, %d bus output registers early" \
  [llength $trunk] [expr {double($strip_x) / $dbu}] [expr {double($junction_y) / $dbu}] \
  [llength $spine_pins] [llength $early_pins]]
detailed_placement
foreach inst $trunk {
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}

# ============================================================================
# Trees
# ============================================================================

# The tree takes the slices' clock pins early by the insertion delay of
# their timing views, and reg_clk keeps to the south band, where all its
# registers are.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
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

# One buffer drives every gate, so that the tree above balances the time
# behind it as one sink and scan paths from gate to gate share the clock
# down to that buffer
set x 0
set y 0
set gate_buffer [odb::dbInst_create $block $trunk_cell clk_gates_buffer]
set gate_net    [odb::dbNet_create $block clk_gates]
$gate_net setSigType CLOCK
[$gate_buffer findITerm A] connect $spine_net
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

clock_tree_synthesis -clk_nets [list [$spine_net getName] [$early_net getName] \
                                     [[[$block findBTerm reg_clk] getNet] getName]] {*}$tree_cells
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

repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10 -hold_missed_only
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

# Arrivals at SS: the spine's mean, the registers behind the gates, the
# slices' clock pins, whose own trees follow, and the first bus output
# registers
set report $::env(REPORTS_DIR)/5_cts.rpt
tee -file $report {report_clock_latency -scenes func_ss -include_internal_latency}
set clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend clock_pins [$inst getName]/clk
  }
}
foreach inst [lrange $early 0 1] {
  lappend clock_pins [$inst getName]/CLK
}
set gated_pins {}
foreach gate $gates {
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend gated_pins [$inst getName]/CLK
      } else {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
}
set file [open $report a]
puts $file [format "\n%-52s %7.1f ps" "clk mean arrival at the registers" [mean_clock_arrival clk func_ss]]
puts $file [format "%-52s %7.1f ps" "clk mean arrival at the gated registers" [mean_latency [get_pins $gated_pins]]]
foreach pin $clock_pins {
  puts $file [format "%-52s %7.1f ps" [string map {\\ {}} $pin] [mean_latency [get_pins $pin]]]
}
puts $file ""
close $file
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

write_db  $::env(RESULTS_DIR)/5_cts.odb
write_def $::env(RESULTS_DIR)/5_cts.def
