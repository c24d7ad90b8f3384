# ----------------------------------------------------------------------------
# meter_final.tcl : meter ECO results, parasitics and reports
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] .. common extraction.tcl]
source [file join [file dirname [info script]] .. common eco_checks.tcl]

read_scenes
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/8_meter_spliced.def
set ::clock_tree_built 1
source [file join [file dirname [info script]] meter_rules.tcl]

# ============================================================================
# Clock spacing
# ============================================================================

# The router of the ECO sees the clock wires as fixed shapes, so a rerouted
# wire must be shown to keep their wider spacing. Each clock box is grown
# by the layer's spacing too, and no rerouted shape may reach into it.
set block [ord::get_db_block]
set handle [open $::env(RESULTS_DIR)/8_meter_nets.txt]
set rerouted [split [string trim [read $handle]] \n]
close $handle

set keepouts {}
foreach net [$block getNets] {
  foreach keepout [rule_keepouts $net {M2 M3 M4}] {
    lassign $keepout layer x0 y0 x1 y1
    set space [$layer getSpacing]
    lappend keepouts [list [$layer getName] [expr {$x0 - $space}] [expr {$y0 - $space}] \
      [expr {$x1 + $space}] [expr {$y1 + $space}] [$net getName]]
  }
}

set too_close {}
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    error "rerouted net $name has no wires"
  }
  set walker [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set dx [expr {[$shape xMin] - [[$via getBBox] xMin]}]
      set dy [expr {[$shape yMin] - [[$via getBBox] yMin]}]
      set boxes [lmap box [$via getBoxes] {
        list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
      }]
    } else {
      set boxes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    foreach box $boxes {
      lassign $box layer left bottom right top
      foreach keepout $keepouts {
        lassign $keepout keep_layer x0 y0 x1 y1 clock
        if {$layer eq $keep_layer && $left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
          lappend too_close "$name on $layer near $clock"
        }
      }
    }
  }
}
if {[llength $too_close]} {
  error "[llength $too_close] rerouted shapes within a clock wire's spacing: [join [lrange $too_close 0 9] {, }]"
}
puts "meter_final: [llength $rerouted] rerouted nets keep the spacing of [llength $keepouts] clock boxes"

write_db      $::env(RESULTS_DIR)/6_final.odb
write_def     $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

read_constraints
source $::env(SET_RC_TCL)
file copy -force [read_extracted_parasitics final] $::env(RESULTS_DIR)/6_final.spef
read_constraints

set report $::env(REPORTS_DIR)/8_meter_final.rpt
file delete $report

# ============================================================================
# Timing
# ============================================================================

set counts [eco_violations {func_ss shift_ss} {func_ff shift_ff}]
eco_report $report "final" $counts

# Paths through the spares that the ECO took
set used {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend used "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $used] == 0} {
  error "no spare drives a net"
}

set handle [open $report a]
puts $handle "\nSpares in use: [llength $used]"
close $handle
foreach {scene kind} {func_ss max func_ff min} {
  report_checks -scenes $scene -path_delay $kind -through [get_pins $used] -group_path_count 5 \
    -format end >> $report
  report_checks -scenes $scene -path_delay $kind -through [get_pins $used] -fields {slew cap} \
    -digits 1 >> $report
  report_checks -scenes $scene -path_delay $kind -group_path_count 5 -format end >> $report
}

# From the mute register, whose bit the new gates take beside out_data's
set mute_flop [get_cells {u_spine.u_bus_adder.out_mute$_DFF_P_}]
foreach {scene kind} {func_ss max func_ff min} {
  report_checks -scenes $scene -path_delay $kind -from $mute_flop -through [get_pins $used] \
    -group_path_count 5 -format end >> $report
  report_checks -scenes $scene -path_delay $kind -from $mute_flop -through [get_pins $used] \
    -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# ============================================================================
# Antennas
# ============================================================================

check_antennas -report_file $::env(REPORTS_DIR)/8_meter_antenna.rpt
