# ----------------------------------------------------------------------------
# flat_timing.tcl : flat timing of the engine across both levels
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(FLAT_CORNER)
set macros   {fakeram_256x128 fakeram7_64x256 fakeram7_64x28}

# ============================================================================
# Libraries of one corner
# ============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# The memories have a single view, which serves every corner
foreach vt {RVT LVT SLVT} {
  foreach library [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                        OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                        SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# ============================================================================
# Both levels, linked flat
# ============================================================================

read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier mix_engine

set slices {}
for {set index 0} {$index < 8} {incr index} {
  if {[llength [get_cells -quiet u_slice_$index/*]] == 0} {
    error "u_slice_$index has no cells after linking"
  }
  lappend slices u_slice_$index
}

# ============================================================================
# Parasitics
# ============================================================================

if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
if {$::env(FLAT_SLICE_SPEF) ne ""} {
  foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }
}

# ============================================================================
# Constraints of the mode
# ============================================================================

# A line that names nothing is only a warning to the reader, and would
# leave its constraint out, so every message stops the run
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
tee -variable sdc_log [list read_sdc $::env(FLAT_SDC)]
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    error "constraints: $line"
  }
}

# ============================================================================
# Summary
# ============================================================================

proc slack_ps {value} {
  format %.1f [sta::time_sta_ui $value]
}

# Worst path that starts or ends in the slice, as slack, start and end.
# Path slacks are in user units already.
proc worst_in {slice delay} {
  set cells [get_cells $slice/*]
  set worst {}
  foreach side {-from -to} {
    foreach path [find_timing_paths $side $cells -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] \
                               [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  if {$worst eq ""} {
    return [list none - -]
  }
  lreplace $worst 0 0 [format %.1f [lindex $worst 0]]
}

set report [open $::env(FLAT_REPORT) w]
puts $report [format "%-12s %s" mode     $::env(FLAT_MODE)]
puts $report [format "%-12s %s" corner   $corner]
puts $report [format "%-12s %s" top      $::env(FLAT_TOP_NETLIST)]
puts $report [format "%-12s %s" slice    $::env(FLAT_SLICE_NETLIST)]
puts $report [format "%-12s %s" top_spef   [expr {$::env(FLAT_TOP_SPEF) ne "" ? $::env(FLAT_TOP_SPEF) : "none"}]]
puts $report [format "%-12s %s" slice_spef [expr {$::env(FLAT_SLICE_SPEF) ne "" ? $::env(FLAT_SLICE_SPEF) : "none"}]]
puts $report [format "%-12s %s" sdc      $::env(FLAT_SDC)]
puts $report [format "%-12s %s" clocks   [expr {$::env(FLAT_CLOCK_TREE) ? "propagated" : "ideal"}]]
puts $report [format "%-12s %d" cells    [llength [get_cells *]]]
puts $report [format "%-12s %s" setup_wns [slack_ps [sta::worst_slack_cmd max]]]
puts $report [format "%-12s %s" setup_tns [slack_ps [sta::total_negative_slack_cmd max]]]
puts $report [format "%-12s %s" hold_wns  [slack_ps [sta::worst_slack_cmd min]]]
puts $report [format "%-12s %s" hold_tns  [slack_ps [sta::total_negative_slack_cmd min]]]
foreach slice $slices {
  foreach {check delay} {setup max hold min} {
    puts $report [format "%-12s %-10s %-6s %s" position $slice $check [join [worst_in $slice $delay] " "]]
  }
}
puts $report ""
close $report

# ============================================================================
# Paths
# ============================================================================

report_parasitic_annotation >> $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 5 -digits 1 >> $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(FLAT_REPORT)
foreach slice $slices {
  foreach side {-from -to} {
    report_checks $side [get_cells $slice/*] -path_delay max -digits 1 >> $::env(FLAT_REPORT)
  }
}
