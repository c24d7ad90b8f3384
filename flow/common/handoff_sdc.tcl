# ----------------------------------------------------------------------------
# handoff_sdc.tcl : plain constraints of a routed level
# ----------------------------------------------------------------------------
set corners $::env(CORNERS)

# ============================================================================
# Every hand-off corner at once
# ============================================================================

# The port budgets then refer to the one register nearest the mean clock
# arrival at all corners together
define_corners {*}$corners
foreach corner $corners {
  set libs $::env(LIB_FILES_$corner)
  if {[info exists ::env(SLICE_TIMING_$corner)]} {
    lappend libs $::env(SLICE_TIMING_$corner)
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
}

# ============================================================================
# Constraints as the layout flow reads them after the tree
# ============================================================================

# Only the warnings that the tool include lists by message
# (SDC_ACCEPTED_WARNINGS) may pass
proc sdc_accepted {line} {
  if {![info exists ::env(SDC_ACCEPTED_WARNINGS)]} {
    return 0
  }
  foreach message $::env(SDC_ACCEPTED_WARNINGS) {
    if {[string first $message $line] >= 0} {
      return 1
    }
  }
  return 0
}

set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $::env(FLOW_SDC)]
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {warning|error} $line] && ![sdc_accepted $line]} {
    error "constraints: $line"
  }
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner $corners {
    puts [format "handoff_sdc: %-8s %s mean arrival %7.1f ps" $name $corner [mean_clock_arrival $name $corner]]
  }
}

# ============================================================================
# Plain file
# ============================================================================

set written $::env(SDC_FILE).tmp
write_sdc $written

set handle [open $written]
set body [read $handle]
close $handle
file delete $written

# With several corners loaded the writer names the driving cell's library
# of the first corner, which a session of another corner lacks. The
# originals name none, so neither does the written file.
regsub -all -line {^(set_driving_cell) -library \S+} $body {\1} body

# Nothing of the helper or of Tcl may be left for the reader to resolve
foreach line [split $body "\n"] {
  if {[regexp {^\s*(source|set|if|proc)\s|at_mean_arrival|mean_clock_arrival} $line]} {
    error "written constraints hold a line that is not plain: $line"
  }
}

set handle [open $::env(SDC_FILE) w]
puts $handle "# [file tail $::env(SDC_FILE)] : written from $::env(FLOW_SDC) for integration"
puts $handle "#"
puts $handle "# Read on $::env(RESULTS_DIR)/6_final.odb with the parasitics of $corners"
puts $handle "# and propagated clocks. Each port budget refers to the clock pin of the"
puts $handle "# register nearest the mean clock arrival at all these corners. Times in ps,"
puts $handle "# capacitances in fF."
puts $handle ""
puts -nonewline $handle $body
close $handle
