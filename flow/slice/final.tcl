# ----------------------------------------------------------------------------
# final.tcl : routed slice results, parasitics and reports
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. common extraction.tcl]

read_corners {SS FF}
read_db $::env(RESULTS_DIR)/8_eco.odb

# Extraction drops the router's patches, so the layout is written first
write_db      $::env(RESULTS_DIR)/6_final.odb
write_def     $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

file copy -force [read_extracted_parasitics final] $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_constraints

# ============================================================================
# Area
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set area  {macros 0.0 taps 0.0 cells 0.0 fill 0.0}
set count {macros 0 taps 0 cells 0 fill 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {[$master isFiller] || [string match DECAP* [$master getName]]} {
    set kind fill
  } else {
    set kind cells
  }
  dict set area  $kind [expr {[dict get $area $kind] + $size}]
  dict incr count $kind
}
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set used      [expr {[dict get $area macros] + [dict get $area taps] + [dict get $area cells]}]

set report [open $::env(REPORTS_DIR)/6_final.rpt w]
puts $report [format "%-14s %8s %11s" Kind Count "Area um2"]
dict for {kind value} $area {
  puts $report [format "%-14s %8d %11.1f" [string totitle $kind] [dict get $count $kind] $value]
}
puts $report [format "%-14s %8s %11.1f" Core "" $core_area]
puts $report [format "%-14s %8s %10.1f%%" Utilization "" [expr {100 * $used / $core_area}]]
puts $report ""

# ============================================================================
# Timing
# ============================================================================

puts $report [format "%-8s %10s %10s %10s %10s" Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  puts $report [format "%-8s %10.1f %10.1f %10.1f %10.1f" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
puts $report ""
close $report

report_clock_skew >> $::env(REPORTS_DIR)/6_final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  >> $::env(REPORTS_DIR)/6_final.rpt
foreach corner {ss ff} {
  report_checks -path_delay max -corner $corner -group_path_count 5 \
    -fields {slew capacitance fanout} -digits 1 >> $::env(REPORTS_DIR)/6_final.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 \
    >> $::env(REPORTS_DIR)/6_final.rpt
}

# ============================================================================
# Routing
# ============================================================================

detailed_route -check_only -output_drc $::env(REPORTS_DIR)/6_final_drc.rpt
check_antennas
