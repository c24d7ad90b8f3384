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

write_db      $::env(RESULTS_DIR)/6_final.odb
write_def     $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

read_constraints
source $::env(SET_RC_TCL)
file copy -force [read_extracted_parasitics final] $::env(RESULTS_DIR)/6_final.spef
read_constraints

set block  [ord::get_db_block]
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
