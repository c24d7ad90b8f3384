# ----------------------------------------------------------------------------
# final.tcl : routed engine results, parasitics and reports
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] .. common extraction.tcl]

read_scenes
read_db $::env(RESULTS_DIR)/7_eco.odb
set ::clock_tree_built 1
read_constraints
source $::env(SET_RC_TCL)
source [file join [file dirname [info script]] dataflow.tcl]

# Extraction drops the router's patches, so the layout is written first
write_db      $::env(RESULTS_DIR)/6_final.odb
write_def     $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

file copy -force [read_extracted_parasitics final] $::env(RESULTS_DIR)/6_final.spef

# The port budgets follow the mean clock arrival on the extracted wires
read_constraints

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/6_final.rpt

# ============================================================================
# Area
# ============================================================================

set area  {slices 0.0 taps 0.0 cells 0.0 fill 0.0}
set count {slices 0 taps 0 cells 0 fill 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set kind slices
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
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}

set file [open $report w]
puts $file [format "%-14s %8s %11s" Kind Count "Area um2"]
dict for {kind value} $area {
  puts $file [format "%-14s %8d %11.1f" [string totitle $kind] [dict get $count $kind] $value]
}
puts $file [format "%-14s %8s %11.1f" Rows "" $row_area]
puts $file [format "%-14s %8s %10.1f%%" "Spine use" "" \
  [expr {100 * ([dict get $area cells] + [dict get $area taps]) / $row_area}]]
puts $file ""

# ============================================================================
# Timing
# ============================================================================

# Setup counts at SS and hold at FF, in both modes
puts $file [format "%-10s %10s %10s %10s %10s" Scene "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
foreach scene {func_ss func_ff shift_ss shift_ff} {
  set handle [sta::find_scene $scene]
  puts $file [format "%-10s %10.1f %10.1f %10.1f %10.1f" $scene \
    [sta::time_sta_ui [sta::worst_slack_scene $handle max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $handle min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle min]]]
}
puts $file ""
puts $file "clk mean arrival at SS: [format %.1f [mean_clock_arrival clk func_ss]] ps"
puts $file "clk mean arrival at FF: [format %.1f [mean_clock_arrival clk func_ff]] ps"
puts $file ""
close $file

report_clock_latency -scenes func_ss -include_internal_latency >> $report
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Partial sums of the slice farthest from mid-height, where the bus adder
# sits: from the slice to its first retiming register, and from there on
set middle   [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2.0}]
set farthest ""
set distance -1.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set far [expr {abs([lindex [$inst getLocation] 1] + [[$inst getBBox] dy] / 2.0 - $middle) / $dbu}]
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
set file [open $report a]
puts $file [format "\n%s: %.1f um from mid-height, %d first retiming registers" \
  [$farthest getName] $distance [llength $near]]
close $file
report_checks -path_delay max -scenes func_ss -through [get_pins [$farthest getName]/psum_*] \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -scenes func_ff -through [get_pins [$farthest getName]/psum_*] \
  -digits 1 >> $report
report_checks -path_delay max -scenes func_ss -from [lmap inst $near {get_cells [$inst getName]}] \
  -fields {slew capacitance fanout} -digits 1 >> $report

# Ports against their budgets, from the mean clock arrival
foreach {name ports} {
  "sample input"    {in_valid in_data*}
  "sample handshake" {in_ready in_epoch}
  "bus output"      {out_*}
  "register input"  {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}
  "register output" {reg_ack reg_rdata*}
} {
  set file [open $report a]
  puts $file "\n$name ports"
  close $file
  set pins [get_ports $ports]
  if {[get_property [lindex $pins 0] direction] eq "input"} {
    report_checks -path_delay max -scenes func_ss -from $pins -format full_clock -digits 1 >> $report
    report_checks -path_delay min -scenes func_ff -from $pins -format full_clock -digits 1 >> $report
  } else {
    report_checks -path_delay max -scenes func_ss -to $pins -format full_clock -digits 1 >> $report
    report_checks -path_delay min -scenes func_ff -to $pins -format full_clock -digits 1 >> $report
  }
}

foreach scene {func_ss shift_ss} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 \
    -fields {slew capacitance fanout} -digits 1 >> $report
}
foreach scene {func_ff shift_ff} {
  report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 1 >> $report
}

# ============================================================================
# Routing
# ============================================================================

detailed_route -check_only -output_drc $::env(REPORTS_DIR)/6_final_drc.rpt
check_antennas

puts [exec head -n 20 $report]
