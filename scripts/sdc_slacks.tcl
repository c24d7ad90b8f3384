# ----------------------------------------------------------------------------
# sdc_slacks.tcl : slack at every endpoint and port under one SDC
# ----------------------------------------------------------------------------
set corners $::env(CORNERS)

# ============================================================================
# Corners, layout and constraints
# ============================================================================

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
tee -variable sdc_log [list read_sdc $::env(SLACK_SDC)]
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {warning|error} $line] && ![sdc_accepted $line]} {
    error "constraints: $line"
  }
}

proc ps {value} {
  format %.2f $value
}

set report [open $::env(SLACK_REPORT) w]
puts $report "sdc $::env(SLACK_SDC)"

# ============================================================================
# Endpoints
# ============================================================================

# The worst path of every endpoint in every group, at each corner; an
# endpoint in several groups keeps its worst
foreach corner $corners {
  foreach check {max min} {
    set worst [dict create]
    foreach path [find_timing_paths -scenes $corner -path_delay $check \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set name  [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
    if {[dict size $worst] == 0} {
      error "no $check path at $corner"
    }
    puts $report "wns $corner $check [ps [tcl::mathfunc::min {*}[dict values $worst]]]"
    foreach name [lsort [dict keys $worst]] {
      puts $report "endpoint $corner $check $name [ps [dict get $worst $name]]"
    }
  }
}

# ============================================================================
# Ports
# ============================================================================

# Slack through each port over all corners, so that a budget shows even
# where another path is worse at the endpoint
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
                [concat [all_inputs] [all_outputs]]] {
  foreach check {max min} {
    set slack [get_property $port slack_$check]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      set slack [ps $slack]
    } else {
      set slack none
    }
    puts $report "port all $check [get_full_name $port] $slack"
  }
}
close $report
