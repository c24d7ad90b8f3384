# ----------------------------------------------------------------------------
# place_reports.tcl : spine use, congestion and worst paths
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] dataflow.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir

proc area_of {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}
}

# ----------------------------------------------------------------------------
# Spine area
# ----------------------------------------------------------------------------
# Rows exist only in the strip and the south band, so the spine's use is
# its cell area over the rows. Taps and end caps are counted apart.
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [area_of [$row getBBox]]}]
}
set logic_area  0.0
set logic_count 0
set tap_area    0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  } elseif {[string match *WELLTAP* [$master getType]] || [$master isEndCap]} {
    set tap_area [expr {$tap_area + [area_of [$inst getBBox]]}]
  } else {
    set logic_area [expr {$logic_area + [area_of [$inst getBBox]]}]
    incr logic_count
  }
}

set use [open $report_dir/3_place_use.rpt w]
puts $use [format "%-16s %8s %12s %12s %8s" area cells "cells um2" "rows um2" "use %"]
puts $use [format "%-16s %8d %12.1f %12.1f %8.1f" spine $logic_count $logic_area $row_area \
  [expr {100.0 * $logic_area / $row_area}]]
puts $use [format "%-16s %8s %12.1f %12.1f %8.1f" "spine and taps" "" \
  [expr {$logic_area + $tap_area}] $row_area [expr {100.0 * ($logic_area + $tap_area) / $row_area}]]

# Each fence counts its own cells over its boxes
foreach region [$block getRegions] {
  set area 0.0
  set insts [$region getRegionInsts]
  foreach inst $insts {
    set area [expr {$area + [area_of [$inst getBBox]]}]
  }
  set box_area 0.0
  foreach box [$region getBoundaries] {
    set box_area [expr {$box_area + [area_of $box]}]
  }
  puts $use [format "%-16s %8d %12.1f %12.1f %8.1f" [$region getName] [llength $insts] \
    $area $box_area [expr {100.0 * $area / $box_area}]]
}
close $use

# Where each spine unit landed: centre and extent of its cells
set units {}
foreach inst [$block getInsts] {
  if {[regexp {^u_spine[./]([a-z_0-9]+)[./]} [$inst getName] -> unit]} {
    dict lappend units $unit [$inst getBBox]
  }
}
set spread [open $report_dir/3_place_units.rpt w]
puts $spread [format "%-16s %6s %8s %8s %8s %8s %8s %8s" \
  unit cells x_mean y_mean x_min y_min x_max y_max]
dict for {unit boxes} $units {
  set xs [lmap box $boxes {expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}}]
  set ys [lmap box $boxes {expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}}]
  set count [llength $boxes]
  puts $spread [format "%-16s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $unit $count \
    [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
close $spread

# ----------------------------------------------------------------------------
# Timing at SS, ideal clocks
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $report_dir/3_place_paths.rpt
report_checks -path_delay max -group_path_count 1 -digits 1
report_wns -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_design_area

# Partial sums of the slice farthest from the bus adder: from the slice to
# the first retiming register beside its row, then from there to the second
# one at mid-height.
set adder_box [lindex [[$block findRegion spine_adder] getBoundaries] 0]
set adder_y   [expr {([$adder_box yMin] + [$adder_box yMax]) / 2.0 / $dbu}]
set farthest  ""
set distance  -1.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[string match psum_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  set far [expr {abs([tcl::mathop::+ {*}$ys] / [llength $ys] - $adder_y)}]
  if {$far > $distance} {
    set distance $far
    set farthest $inst
  }
}
set near {}
foreach iterm [$farthest getITerms] {
  if {[string match psum_* [[$iterm getMTerm] getName]]} {
    lappend near {*}[sampling_registers [$iterm getNet]]
  }
}
set near [lsort -unique $near]

set psum_report $report_dir/3_place_psum.rpt
set psum [open $psum_report w]
puts $psum [format "%s: partial-sum pins %.1f um from the middle of the bus adder, %d retiming registers" \
  [$farthest getName] $distance [llength $near]]
close $psum
report_checks -path_delay max -through [get_pins [$farthest getName]/psum_*] \
  -fields {slew cap fanout} -digits 1 >> $psum_report
report_checks -path_delay max -from [lmap inst $near {get_cells [$inst getName]}] \
  -fields {slew cap fanout} -digits 1 >> $psum_report
puts [exec grep -E {^[a-z_0-9]+: partial|slack} $psum_report]

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# A trial global route after the placement has been written; its overflow
# table is the congestion figure of this stage.
global_route -allow_congestion -verbose -congestion_report_file $report_dir/3_place_congestion.rpt

puts [exec cat $report_dir/3_place_use.rpt]
puts [exec cat $report_dir/3_place_units.rpt]
