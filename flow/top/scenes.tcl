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

# Mean of the early and late arrival at SS over some clock pins
proc mean_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene func_ss -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + ($early + $late) / 2}]
  }
  expr {$sum / [llength $pins]}
}

# Buffers go in at the root of a tree, or come out again, until its
# registers are within 12 ps of the target
proc pad_root {name net pins target estimate} {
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
  while {[set latency [mean_latency $pins]] < $target - 12} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${name}_pad \
      -net_name ${name}_padded -location $location
    estimate_parasitics $estimate
    incr added
  }
  set pads [lsort [lmap inst [$block getInsts] {
    expr {[regexp "^${name}_pad\\d*$" [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  while {$latency > $target + 12 && [llength $pads]} {
    remove_buffers [get_cells [lindex $pads end]]
    set pads [lrange $pads 0 end-1]
    estimate_parasitics $estimate
    set latency [mean_latency $pins]
    incr added -1
  }
  puts [format "%-10s %3d buffers at the root (%+d), %6.1f ps against %6.1f ps" \
    $name [llength $pads] $added $latency $target]
}

# Shift runs both clocks in phase, so reg_clk is brought to the spine's
# latency, which spares hold buffers on every crossing. The bus output
# registers lead the spine by a little only: more would break the outputs'
# hold, whose budget starts at the mean arrival too.
proc match_clock_roots {estimate} {
  set block [ord::get_db_block]
  set early {}
  foreach bterm [$block getBTerms] {
    if {[string match out_* [$bterm getName]]} {
      lappend early {*}[lmap inst [driving_registers [$bterm getNet]] { string map {\\ {}} [$inst getName] }]
    }
  }
  set early_pins {}
  set spine_pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {[get_full_name $cell] in $early} {
      lappend early_pins $pin
    } else {
      lappend spine_pins $pin
    }
  }
  set spine_latency [mean_latency $spine_pins]
  set early_lead    25
  pad_root reg_clk [[$block findBTerm reg_clk] getNet] [all_registers -clock reg_clk -clock_pins] \
    $spine_latency $estimate
  # Repair after the tree can rename the early branch's net, so it is found
  # from its buffer when its name is gone
  set early_net [$block findNet clk_early]
  if {$early_net eq "NULL"} {
    set early_net [[[$block findInst clk_early_buffer] findITerm Y] getNet]
  }
  pad_root clk_early $early_net $early_pins [expr {$spine_latency - $early_lead}] $estimate
}
