# ----------------------------------------------------------------------------
# place.tcl : timing-driven global placement of the slice at SS
# ----------------------------------------------------------------------------
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_scan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_routing_layers -signal M2-M6 -clock M4-M6

# ============================================================================
# Global placement
# ============================================================================

set density 0.60
tee -variable placement_log [list global_placement -timing_driven -density $density]
estimate_parasitics -placement

# Overflow as the placer last printed it
set overflow [lindex [regexp -all -inline -nocase {overflow:\s*([0-9.]+)} $placement_log] end]
if {$overflow eq ""} {
  error "the placer printed no final overflow"
}

# ============================================================================
# Reports
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set area  {macros 0.0 taps 0.0 cells 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict set area macros [expr {[dict get $area macros] + $size}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict set area taps [expr {[dict get $area taps] + $size}]
  } else {
    dict set area cells [expr {[dict get $area cells] + $size}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set used      [expr {[dict get $area macros] + [dict get $area taps] + [dict get $area cells]}]

set report [open $::env(REPORTS_DIR)/4_place.rpt w]
puts $report [format "Core          %9.1f um2" $core_area]
dict for {kind value} $area {
  puts $report [format "%-13s %9.1f um2" [string totitle $kind] $value]
}
puts $report [format "Utilization   %9.1f %%" [expr {100 * $used / $core_area}]]
puts $report [format "Overflow      %9.3f" $overflow]
puts $report [format "Worst slack   %9.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "Total neg.    %9.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report ""
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  >> $::env(REPORTS_DIR)/4_place.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $::env(REPORTS_DIR)/4_place.rpt

write_db  $::env(RESULTS_DIR)/4_place.odb
write_def $::env(RESULTS_DIR)/4_place.def
