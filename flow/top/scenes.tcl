# ----------------------------------------------------------------------------
# scenes.tcl : corners, modes and wires of the late top stages
# ----------------------------------------------------------------------------

# Every stage after placement times both modes, setup at SS and hold at FF.
# The slices come in by their own views where these exist, else by the port
# budgets.
set scene_dir     [file dirname [info script]]
set scene_corners {ss SS ff FF}
set scene_modes   [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]

proc corner_libraries {corner} {
  concat $::env(LIB_FILES_$corner) $::env(SLICE_TIMING_$corner)
}

proc read_scenes {} {
  dict for {name corner} $::scene_corners {
    foreach lib [corner_libraries $corner] {
      read_liberty $lib
    }
  }
}

# The constraints are read again after the tree is built, so that the port
# budgets follow the mean clock arrival.
proc read_constraints {} {
  dict for {mode sdc} $::scene_modes {
    set_mode $mode
    read_sdc $sdc
    if {[llength [get_lib_cells -quiet */mix_slice]] == 0} {
      source [file join $::scene_dir slice_budget.tcl]
    }
  }
  if {[llength [sta::scenes]] < 4} {
    dict for {mode sdc} $::scene_modes {
      dict for {name corner} $::scene_corners {
        define_scene ${mode}_$name -mode $mode -liberty [corner_libraries $corner]
      }
    }
  }
  set_mode func
}

proc set_wire_values {} {
  source $::env(SET_RC_TCL)
  # The platform's clock estimate is about twice M5's resistance, and the
  # tree is routed on M4 to M7
  set_wire_rc -clock -layer M5
}

set top_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Clock roots
# ============================================================================

# Midway between the early and the late arrival at each of some clock pins
proc pin_latencies {pins {scene func_ss}} {
  set found {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising arrival at [get_full_name $pin]"
    }
    lappend found [expr {($early + $late) / 2}]
  }
  return $found
}

proc mean_latency {pins {scene func_ss}} {
  set latencies [pin_latencies $pins $scene]
  expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
}

# A clock gate is a sequential cell whose output carries a clock
proc is_clock_gate {inst} {
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      set pin [get_pins -quiet [$inst getName]/[[$output getMTerm] getName]]
      if {[llength $pin] && [sta::is_clock $pin]} {
        return 1
      }
    }
  }
  return 0
}

# Register clock pins below a clock net, through buffers, inverters and
# clock gates; the slices' pins are left out
proc register_clock_pins {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      } elseif {[$master isSequential] && [$iterm isClocked] && ![is_clock_gate $inst]} {
        lappend found [$inst getName]/[[$iterm getMTerm] getName]
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  get_pins $found
}

# Buffers go in at the root of a tree, or come out again, until its
# registers are within the window of the target
proc pad_root {name net pins target estimate {scene func_ss} {window 12}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [$box xMin]
    set y [expr {[$box yMax] + 2 * $dbu}]
  }
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set added 0
  while {[set latency [mean_latency $pins $scene]] < $target - $window} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${name}_pad \
      -net_name ${name}_padded -location $location
    estimate_parasitics $estimate
    incr added
  }
  set pads [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[regexp "^${name}_pad\\d*$" [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  while {$latency > $target + $window && [llength $pads]} {
    remove_buffers [get_cells [lindex $pads end]]
    set pads [lrange $pads 0 end-1]
    estimate_parasitics $estimate
    set latency [mean_latency $pins $scene]
    incr added -1
  }
  puts [format "%-16s %3d buffers at the root (%+d), %6.1f ps against %6.1f ps at %s" \
    $name [llength $pads] $added $latency $target $scene]
  return $latency
}

# Output net of a root buffer. Repair after the tree can rename a net, so
# roots are found by their buffers.
proc root_net {buffer} {
  set inst [[ord::get_db_block] findInst $buffer]
  if {$inst eq "NULL"} {
    error "no clock root buffer $buffer"
  }
  [$inst findITerm Y] getNet
}

# Insertion delay of the slice's clock pin in its timing view of a corner,
# at a rising slew: the slice's clock budget at its port registers, which
# counts from an ideal edge, and what the pin's slew adds to the midpoint of
# the view's earliest and latest register. The view's own text is read,
# since the slice changes apart from the top.
proc slice_insertion {corner slew} {
  set view $::env(SLICE_TIMING_$corner)
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first "pin(\"clk\")" $text]
  if {$start < 0} {
    set start [string first "pin(clk)" $text]
  }
  if {$start < 0} {
    error "no clock pin in $view"
  }
  if {![regexp -start $start {port_clock_budget : ([0-9.]+);} $text -> budget]} {
    error "no clock budget on the clock pin in $view"
  }
  set sum 0.0
  set ideal 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $type]
    if {![regexp -start $start $pattern $text -> template values]} {
      error "no $type of the clock pin in $view"
    }
    set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template]
    if {![regexp $pattern $text -> index]} {
      error "no table $template in $view"
    }
    set index  [split [string map {" " ""} $index] ,]
    set values [split [string map {" " ""} $values] ,]
    set delay [lindex $values end]
    for {set point 1} {$point < [llength $index]} {incr point} {
      if {$slew <= [lindex $index $point]} {
        set x0 [lindex $index $point-1]
        set x1 [lindex $index $point]
        set y0 [lindex $values $point-1]
        set y1 [lindex $values $point]
        set delay [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        break
      }
    }
    set sum   [expr {$sum + $delay}]
    set ideal [expr {$ideal + [lindex $values 0]}]
  }
  expr {$budget + ($sum - $ideal) / 2}
}

# Mean arrival at the slices' registers: the clock pin's arrival and the
# view's insertion delay, at the slew that the pin sees
proc slice_register_arrival {scene corner} {
  set sum 0.0
  set slices [get_cells -quiet -filter "ref_name == mix_slice" *]
  foreach cell $slices {
    set pin [get_pins [get_full_name $cell]/clk]
    with_output_to_variable text [list report_slews -scenes $scene $pin]
    if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> fast slow]} {
      error "no rising slew at [get_full_name $pin]"
    }
    set sum [expr {$sum + [mean_latency $pin $scene] + [slice_insertion $corner [expr {($fast + $slow) / 2}]]}]
  }
  expr {$sum / [llength $slices]}
}

# Register clock pins of a set that sit below the slices, in the south band
proc south_band_pins {pins} {
  set block  [ord::get_db_block]
  set bottom [[$block getDieArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set bottom [expr {min($bottom, [[$inst getBBox] yMin])}]
    }
  }
  set found {}
  foreach pin $pins {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getBBox] yMax] <= $bottom} {
      lappend found $pin
    }
  }
  if {[llength $found] == 0} {
    error "no register of the set lies in the south band"
  }
  return $found
}

# The spine's registers, and the gates' registers apart, are brought to the
# slices' registers at FF, where hold is judged. Shift runs both clocks in
# phase, so reg_clk is brought to the south band's clk registers, which its
# own registers cross with, also at FF. The bus output registers lead the
# spine by a little only: more would break the outputs' hold, whose budget
# starts at the mean arrival too.
proc match_clock_roots {estimate} {
  set register_net  [root_net clk_registers_buffer]
  set register_pins [register_clock_pins $register_net]
  set spine_latency [pad_root clk_registers $register_net $register_pins \
                       [slice_register_arrival func_ff FF] $estimate func_ff 8]

  set gated_net [root_net clk_gated_buffer]
  pad_root clk_gated $gated_net [register_clock_pins $gated_net] $spine_latency $estimate func_ff 8

  set south_pins [south_band_pins $register_pins]
  pad_root reg_clk [root_net reg_clk_root_buffer] [all_registers -clock reg_clk -clock_pins] \
    [mean_latency $south_pins func_ff] $estimate func_ff 8

  set early_net [root_net clk_early_buffer]
  set early_lead 25
  pad_root clk_early $early_net [register_clock_pins $early_net] \
    [expr {[mean_latency $register_pins] - $early_lead}] $estimate
}

# Hold buffers that a setup repair added, where hold is left to the
# extracted wires. An empty list would strip every buffer, so it is checked.
proc remove_hold_padding {} {
  set padding {}
  foreach cell [get_cells -quiet hold*] {
    if {[regexp {^hold\d+$} [get_full_name $cell]] && [string match BUF* [get_property $cell ref_name]]} {
      lappend padding $cell
    }
  }
  if {[llength $padding]} {
    puts "hold padding: [llength $padding] buffers taken out"
    remove_buffers $padding
  }
}
