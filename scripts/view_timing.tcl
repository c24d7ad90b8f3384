# ----------------------------------------------------------------------------
# view_timing.tcl : engine port slacks by its view or flat
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(VIEW_CORNER)
set role     $::env(VIEW_ROLE)
set macros   {fakeram_256x128 fakeram7_64x256 fakeram7_64x28}

# ============================================================================
# Libraries of one corner
# ============================================================================

# The cells serve the driving cell of the view's ports too
if {$role eq "flat"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
}
foreach vt {RVT LVT SLVT} {
  foreach library [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                        OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                        SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}

# ============================================================================
# Engine, flat or by its view
# ============================================================================

if {$role eq "flat"} {
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_verilog $::env(VIEW_SLICE_NETLIST)
  read_verilog $::env(VIEW_TOP_NETLIST)
  link_design -hier mix_engine
  read_spef $::env(VIEW_TOP_SPEF)
  for {set index 0} {$index < 8} {incr index} {
    read_spef -path u_slice_$index $::env(VIEW_SLICE_SPEF)
  }
} else {
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(VIEW_WRAPPER)
  link_design mix_engine_view
}

# ============================================================================
# Constraints
# ============================================================================

# Every port delay becomes zero against the clock at the engine's own pin,
# so that each slack gives the value of an arc. The view's design has
# another name, and its delay arcs take the derates like a cell's.
set handle [open $::env(VIEW_SDC)]
set constraints [read $handle]
close $handle
set delays [regsub -all -line {^(set_(input|output)_delay) \S+ (.*) -reference_pin \[get_pins \{[^\}]*\}\]} \
              $constraints {\1 0 \3} constraints]
if {$delays == 0} {
  error "no port delay with a reference pin in $::env(VIEW_SDC)"
}
# The view has no inner pins, so exceptions between clocks that name them
# go. They end inside the engine, where no path of a port arc passes.
if {$role eq "view"} {
  regsub -all -line {^current_design .*$} $constraints {} constraints
  set kept {}
  set dropped 0
  foreach command [split [string map [list "\\\n" " "] $constraints] "\n"] {
    if {[regexp {^set_(false_path|max_delay|min_delay|multicycle_path) } $command] && [string match {*get_pins*} $command]
        && ![string match {*get_ports*} $command]} {
      incr dropped
      continue
    }
    lappend kept $command
  }
  set constraints [join $kept "\n"]
  puts "view constraints: $dropped exceptions on inner pins left out"
}
set zeroed $::env(VIEW_REPORT).sdc
set handle [open $zeroed w]
puts -nonewline $handle $constraints
close $handle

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

tee -variable sdc_log [list read_sdc $zeroed]
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {warning|error} $line] && ![sdc_accepted $line]} {
    error "constraints: $line"
  }
}

# ============================================================================
# Slack through each port
# ============================================================================

set clocks [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set report [open $::env(VIEW_REPORT) w]
puts $report "role $role corner $corner delays $delays"
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clocks} {
    continue
  }
  foreach check {max min} {
    set slack [get_property $port slack_$check]
    if {![string is double -strict $slack] || abs($slack) >= 1e20} {
      set slack none
    }
    puts $report "port $check $name $slack"
  }
}

# Paths from an input straight to an output
foreach check {max min} {
  set paths [find_timing_paths -from [all_inputs] -to [all_outputs] -path_delay $check -group_path_count 1]
  puts $report "through $check [llength $paths]"
}
close $report
