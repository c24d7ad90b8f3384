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
# top reads it as the slice's insertion delay. Both count from an ideal
# edge at the pin, as the view's arcs do.
set scene [string tolower $view]
if {[dict exists $slice_clock_budget $scene]} {
  set budget [dict get $slice_clock_budget $scene]
  lassign [port_clock_arrival [port_registers] ""] mean earliest latest
  puts [format "port registers at %s: mean %.1f ps, earliest %.1f ps, latest %.1f ps, budget %.1f ps" \
    $view $mean $earliest $latest $budget]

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
