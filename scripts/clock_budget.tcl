# ----------------------------------------------------------------------------
# clock_budget.tcl : slice clock budget on the routed slice
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "clock_budget: FAIL  $message"
  exit 1
}

set database $::env(BUDGET_DB)
set spef     $::env(BUDGET_SPEF)
foreach file [list $database $spef] {
  if {![file isfile $file]} {
    fail "$file does not exist"
  }
}

set flow [file join [file dirname [info script]] .. flow slice]
source [file join $flow corners.tcl]
source [file join $flow clock_budget.tcl]

# A budget given here replaces the specification's, to show the check fail
if {[info exists ::env(BUDGET_OVERRIDE)] && $::env(BUDGET_OVERRIDE) ne ""} {
  set slice_clock_budget $::env(BUDGET_OVERRIDE)
}

# ============================================================================
# Routed slice at both corners
# ============================================================================

read_corners {SS FF}
read_db $database
read_spef -corner ss $spef
read_spef -corner ff $spef
set ::clock_tree_built 1
read_constraints

if {[catch {port_registers} registers]} {
  fail $registers
}

# ============================================================================
# Port registers against the budget
# ============================================================================

set failed 0
puts [format "clock_budget: %-6s %9s %9s %9s %9s %9s" Corner Budget Mean Off Earliest Latest]
dict for {scene budget} $slice_clock_budget {
  if {[catch {port_clock_arrival $registers $scene} arrival]} {
    fail $arrival
  }
  lassign $arrival mean earliest latest
  set off [expr {$mean - $budget}]
  puts [format "clock_budget: %-6s %9.1f %9.1f %+9.1f %9.1f %9.1f" [string toupper $scene] \
    $budget $mean $off $earliest $latest]
  if {abs($off) > $slice_clock_tolerance} {
    puts [format "clock_budget: FAIL  %s: the port registers' mean arrival is %.1f ps against a budget of %.1f ps, off by more than %.1f ps" \
      [string toupper $scene] $mean $budget $slice_clock_tolerance]
    set failed 1
  }
}
puts "clock_budget: [llength $registers] port registers"
if {$failed} {
  exit 1
}
puts "clock_budget: PASS  within $slice_clock_tolerance ps of the budget at every corner"
