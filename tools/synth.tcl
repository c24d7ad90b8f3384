# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level at the SS corner
# ----------------------------------------------------------------------------

set top     $env(SYNTH_TOP)
set out_dir $env(SYNTH_DIR)
file mkdir $out_dir

# ============================================================================
# Libraries
# ============================================================================

# Cell libraries of the slow corner, then the macros, because the first
# library sets the units (ps, fF)
read_liberty {*}$env(SYNTH_LIBS)

# Flip-flops are limited to DFFHQNx1 to x3, whose scan twins SDFHx1 to x3 the
# layout swaps in. Scan cells, latches, clock gates and the platform's weak
# cells stay out of the mapping, but for the clock gate that the RTL places.
set_dont_use {
  DFFHQx4_* DFFLQ* DFFLQN* DFFASRHQN* DHL* DLL* SDF* ICG*
  *x1p*_ASAP7* *xp*_ASAP7*
}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]

# ============================================================================
# Design
# ============================================================================

# Every register of the RTL keeps its own flip-flop and name, so that the
# register-by-register checks after layout can pair them
set_register_policy keep
set_keep_registers

# Registers store the RTL's value, never its complement, for the checks that
# compare stored values. Choices whose arms agree keep the RTL's value under
# an unknown select, so a four-state run of the netlist from power-up shows
# no x that the RTL does not.
set_design_rules -same_polarity -needed_arms

# Units stay as modules so that cells can be counted by unit; logic is still
# optimised across their borders
set_keep_hierarchy -all -across

set read_options [list -top $top]
foreach parameter [expr {[info exists env(SYNTH_PARAMETERS)] ? $env(SYNTH_PARAMETERS) : ""}] {
  lappend read_options -parameter $parameter
}
foreach module [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : ""}] {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Synthesis aims at a late derate 5% above the constraints' own, to leave
# room for what placement and repair lose (about 1% more cells)
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay  1.10

# ============================================================================
# Synthesis
# ============================================================================

synthesize -effort high -stages $out_dir/stages

# Reports time with the constraints' own derate
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay  1.05

# ============================================================================
# Reports and netlist
# ============================================================================

report_results                  > $out_dir/results.rpt
report_estimate -path_count 4   > $out_dir/estimate.rpt
report_checks -path_count 20    > $out_dir/paths.rpt
report_cell_usage               > $out_dir/cells.rpt
report_memories                 > $out_dir/memories.rpt
report_self_check               > $out_dir/self_check.rpt
write_register_record $out_dir/registers.tsv

write_netlist -flat -paths $out_dir/$top.v

# ============================================================================
# Cells by unit
# ============================================================================

# Flat names begin with the instances of their units, so the netlist gives
# each unit's cells with everything below it. Units are the instances right
# below the scope (such as u_spine), and the rest counts as glue.
set scope [expr {[info exists env(SYNTH_UNIT_SCOPE)] && $env(SYNTH_UNIT_SCOPE) ne "" ? "$env(SYNTH_UNIT_SCOPE)." : ""}]
set netlist [open $out_dir/$top.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> master instance]} continue
  set unit "(glue)"
  if {[string match $scope* $instance]} {
    set inner [string range $instance [string length $scope] end]
    if {[string first . $inner] > 0} {
      set unit [lindex [split $inner .] 0]
      regexp {^(\S+?)\[} $unit -> unit
    }
  }
  set flavour [expr {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag] ? $tag : "macro"}]
  dict incr cells $unit
  dict incr flavours $unit,$flavour
  dict incr flavours total,$flavour
}
close $netlist

set report [open $out_dir/units.rpt w]
puts $report [format "%-24s %8s %8s %8s %8s %8s" unit cells RVT LVT SLVT other]
set total 0
foreach unit [lsort [dict keys $cells]] {
  set row [list $unit [dict get $cells $unit]]
  foreach flavour {R L SL macro} {
    lappend row [expr {[dict exists $flavours $unit,$flavour] ? [dict get $flavours $unit,$flavour] : 0}]
  }
  puts $report [format "%-24s %8d %8d %8d %8d %8d" {*}$row]
  incr total [dict get $cells $unit]
}
set counts [lmap flavour {R L SL macro} { expr {[dict exists $flavours total,$flavour] ? [dict get $flavours total,$flavour] : 0} }]
puts $report [format "%-24s %8d %8d %8d %8d %8d" total $total {*}$counts]
set standard [expr {$total - [lindex $counts 3]}]
puts $report [format "SLVT share of standard cells: %.1f%%" [expr {100.0 * [lindex $counts 2] / max(1, $standard)}]]
close $report
