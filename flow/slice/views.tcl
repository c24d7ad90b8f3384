# ----------------------------------------------------------------------------
# views.tcl : slice abstract and one corner's timing view
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] clock_budget.tcl]

set view $::env(VIEW)

if {$view eq "LEF"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/mix_slice.lef
  exit
}

foreach lib $::env(LIB_FILES_$view) {
  read_liberty $lib
}
read_db   $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The views' constraints carry no driver, which write_timing_model would
# count into every arc, and leave both test inputs free
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

report_checks -path_delay min_max -format end -group_path_count 3
write_timing_model -library_name mix_slice_$view -cell_name mix_slice \
  $::env(VIEWS_DIR)/mix_slice_$view.lib

# The clock budget at the port registers goes on the clock pin, where the
# top reads it as the slice's insertion delay. The budget counts from a clk
# pin driven as in the slice's own constraints, and the view's arcs from an
# ideal edge, so the driver's share is taken off.
set scene [string tolower $view]
if {[dict exists $slice_clock_budget $scene]} {
  set registers [port_registers]
  lassign [port_clock_arrival $registers ""] ideal
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  lassign [port_clock_arrival $registers ""] mean earliest latest
  set budget [expr {[dict get $slice_clock_budget $scene] - ($mean - $ideal)}]
  puts [format "port registers at %s: mean %.1f ps, earliest %.1f ps, latest %.1f ps, budget %.1f ps, %.1f ps from an ideal edge" \
    $view $mean $earliest $latest [dict get $slice_clock_budget $scene] $budget]
  set budget [format %.1f $budget]

  set file [open $::env(VIEWS_DIR)/mix_slice_$view.lib]
  set text [read $file]
  close $file
  set library [string first "\n" $text [string first "library (" $text]]
  set clock   [string first "pin(\"clk\") \{" $text]
  if {$library < 0 || $clock < 0} {
    error "no library header or clock pin in the $view view"
  }
  set clock [expr {$clock + [string length "pin(\"clk\") \{"]}]
  set text [string cat [string range $text 0 $library] \
    "  define (port_clock_budget, pin, float);\n" \
    [string range $text [expr {$library + 1}] [expr {$clock - 1}]] \
    "\n      port_clock_budget : $budget;" \
    [string range $text $clock end]]
  set file [open $::env(VIEWS_DIR)/mix_slice_$view.lib w]
  puts -nonewline $file $text
  close $file
}
