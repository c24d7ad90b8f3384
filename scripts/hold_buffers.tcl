# ----------------------------------------------------------------------------
# hold_buffers.tcl : hold buffers by endpoint, and clock arrivals
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "hold_buffers: FAIL  $message"
  exit 1
}

set level    $::env(DESIGN_NAME)
set database $::env(HOLD_DB)
set spef     $::env(HOLD_SPEF)
set report   $::env(HOLD_REPORT)
foreach file [list $database $spef] {
  if {![file isfile $file]} {
    fail "$file does not exist"
  }
}

# ============================================================================
# Layout at FF
# ============================================================================

set flow [file join [file dirname [info script]] .. flow]
if {$level eq "mix_slice"} {
  source [file join $flow slice corners.tcl]
  read_corners {FF}
  read_db $database
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints
} else {
  source [file join $flow top scenes.tcl]
  foreach lib [corner_libraries FF] {
    read_liberty $lib
  }
  read_db $database
  set ::clock_tree_built 1

  # Both modes at FF. The port budgets find the mean clock arrival only
  # once the scenes exist, so the constraints are read a second time, on
  # the extracted wires.
  proc read_modes {} {
    dict for {mode sdc} $::scene_modes {
      set_mode $mode
      read_sdc $sdc
    }
  }
  read_modes
  foreach mode [dict keys $scene_modes] {
    define_scene ${mode}_ff -mode $mode -liberty [corner_libraries FF]
  }
  read_spef $spef
  read_modes
  set_mode func
}

set clocks [lmap clock [all_clocks] { get_name $clock }]
if {[llength $clocks] == 0} {
  fail "$database has no clock"
}
set hold_wns [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {
  sta::time_sta_ui [sta::worst_slack_scene $scene min]
}]]

# ============================================================================
# Hold buffers by endpoint
# ============================================================================

# The database's own count, held to the limit where one is given
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr placed
  }
}
if {[info exists ::env(HOLD_LIMIT)] && $::env(HOLD_LIMIT) ne "" && $placed > $::env(HOLD_LIMIT)} {
  fail "$placed hold buffers in $database, above the limit of $::env(HOLD_LIMIT)"
}

# The repair names its buffers hold<N>. Each is put into the first class
# in this order that fits the worst hold path through its output.
set classes {sram input_port output_port crossing clock_gate scan_input slice_input register}
set buffers [lsort -dictionary [lsearch -all -inline -regexp \
  [lmap cell [get_cells -quiet hold*] { get_full_name $cell }] {^hold\d+$}]]

set count     [dict create {*}[concat {*}[lmap class $classes { list $class 0 }]]]
set endpoints [dict create {*}[concat {*}[lmap class $classes { list $class {} }]]]
set lines     {}
foreach name $buffers {
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]

  # One path per group comes back, of which the worst counts
  set worst ""
  foreach path [find_timing_paths -through $output -path_delay min] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    fail "$name: no timing path through [get_full_name $output]"
  }
  set start [get_property $worst startpoint]
  set end   [get_property $worst endpoint]
  if {[get_property $end is_port]} {
    set class output_port
  } else {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $end]]
    set pin  [get_property $end lib_pin_name]
    if {[get_property $cell is_memory]} {
      set class sram
    } elseif {[get_property $start is_port]} {
      set class input_port
    } elseif {[get_name [get_property $worst startpoint_clock]] ne [get_name [get_property $worst endpoint_clock]]} {
      set class crossing
    } elseif {[get_property $cell is_clock_gate]} {
      if {$pin ni {ENA SE}} {
        fail "$name: ends at clock gate pin [get_full_name $end]"
      }
      set class clock_gate
    } elseif {[get_property $cell is_sequential] && $pin eq "SI"} {
      set class scan_input
    } elseif {[get_property $cell is_macro]} {
      set class slice_input
    } elseif {[get_property $cell is_sequential]} {
      set class register
    } else {
      fail "$name: ends at [get_full_name $end] of [get_name $cell], of no known kind"
    }
  }

  dict incr count $class
  dict lappend endpoints $class [get_full_name $end]
  lappend lines [format "%-10s %-12s %7.1f  %s -> %s" $name $class [get_property $worst slack] \
    [get_full_name $start] [get_full_name $end]]
}

# Against the timer's count
set total [tcl::mathop::+ {*}[dict values $count]]
if {$total != $placed} {
  fail "$placed hold buffers in the database, but $total classified"
}

# ============================================================================
# Clock arrivals at FF
# ============================================================================

# Latest rising arrival at each register and macro clock pin. Clock gates
# are left out, and the macros are the SRAMs of the slice or the slices of
# the top.
set group_names [dict get {mix_slice {registers srams} mix_engine {spine_registers slices}} $level]
set macro_pins {}
foreach inst [get_cells -quiet -filter "is_macro || is_memory" *] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend macro_pins $pin
    }
  }
}

# Percentiles by nearest rank
proc percentile {values share} {
  set rank [expr {max(1, int(ceil($share * [llength $values])))}]
  lindex $values [expr {$rank - 1}]
}

set arrivals {}
foreach clock $clocks {
  set registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {![get_property $cell is_clock_gate] && ![get_property $cell is_macro] && ![get_property $cell is_memory]} {
      lappend registers $pin
    }
  }
  if {[llength $registers] == 0} {
    fail "clock $clock reaches no register"
  }
  set macros [lmap pin $macro_pins {
    expr {$clock in [lmap found [get_property $pin clocks] { get_name $found }] ? $pin : [continue]}
  }]
  dict set arrivals $clock clock_pins      [concat $registers $macros]
  dict set arrivals $clock [lindex $group_names 0] $registers
  if {[llength $macros]} {
    dict set arrivals $clock [lindex $group_names 1] $macros
  }
}

set latency {}
dict for {clock groups} $arrivals {
  dict for {group pins} $groups {
    set values [lsort -real [lmap pin $pins { get_property $pin arrival_max_rise }]]
    set min [lindex $values 0]
    set max [lindex $values end]
    dict set latency $clock $group [dict create count [llength $values] min $min max $max \
      spread [expr {$max - $min}] p5 [percentile $values 0.05] median [percentile $values 0.5] \
      p95 [percentile $values 0.95]]
  }
}

# ============================================================================
# Report
# ============================================================================

set file [open $report.tmp w]
puts $file "Hold buffers and clock arrivals at FF of $database"
puts $file "design $level"
puts $file "parasitics $spef"
puts $file [format "hold_wns_ff %.1f" $hold_wns]
puts $file "hold_buffers_total $total"
foreach class $classes {
  puts $file "hold_buffers_$class [dict get $count $class]"
}
dict for {clock groups} $latency {
  dict for {group values} $groups {
    dict for {stat value} $values {
      puts $file [format "latency_%s_ff_%s_%s %s" $stat $clock $group \
        [expr {$stat eq "count" ? $value : [format %.1f $value]}]]
    }
  }
}

puts $file "\nHold buffers by the worst hold path through each, classes tested in this order\n"
puts $file [format "%-12s %8s %8s %10s" Class Buffers Share Endpoints]
foreach class $classes {
  set buffers_in_class [dict get $count $class]
  puts $file [format "%-12s %8d %7.1f%% %10d" $class $buffers_in_class \
    [expr {$total ? 100.0 * $buffers_in_class / $total : 0.0}] \
    [llength [lsort -unique [dict get $endpoints $class]]]]
}
puts $file [format "%-12s %8d" total $total]

puts $file "\nLatest rising clock arrival at FF in ps, propagated on the extracted wires\n"
puts $file [format "%-8s %-16s %6s %7s %7s %7s %7s %7s %7s" Clock Group Pins Min P5 Median P95 Max Spread]
dict for {clock groups} $latency {
  dict for {group values} $groups {
    puts $file [format "%-8s %-16s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $clock $group \
      {*}[lmap stat {count min p5 median p95 max spread} { dict get $values $stat }]]
  }
}

puts $file "\nMacro clock pins, latest rising arrival in ps\n"
set macro_arrivals {}
foreach pin $macro_pins {
  dict set macro_arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
}
foreach name [lsort -dictionary [dict keys $macro_arrivals]] {
  puts $file [format "%-40s %7.1f" $name [dict get $macro_arrivals $name]]
}

puts $file "\nEach buffer: class, worst hold slack in ps, startpoint -> endpoint\n"
puts $file [join $lines \n]
close $file
file rename -force $report.tmp $report

puts "hold_buffers: $level, $total hold buffers, [join [lmap class $classes { format "%s %d" $class [dict get $count $class] }] {, }]"
