# ----------------------------------------------------------------------------
# corners.tcl : timing corners and constraints of the back-end stages
# ----------------------------------------------------------------------------

# Each corner's libraries come from LIB_FILES_<CORNER>. The macros have a
# typical view only, which every corner reads.
proc read_corners {corners} {
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    foreach lib $::env(LIB_FILES_$corner) {
      read_liberty -corner [string tolower $corner] $lib
    }
  }
}

# The stages time both modes at once: the views' constraints leave scan_en
# and scan_mode free, so shift and capture paths get repaired together.
# Those constraints carry no driver, which is put back here as in the
# functional constraints, on every input but clk. The clock pin is left
# ideal, so that the port registers' arrival counts from an ideal edge, as
# the timing views' arcs and the slice's clock budget do. A driver on clk
# moves every register alike, which the port budgets, counted from the mean
# arrival, do not see.
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \
    [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
}

proc set_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform prices clock wire at over twice M5's resistance, though
  # the tree is routed on M4 to M6
  set_wire_rc -clock -layer M5
}

set slice_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Hold repair alone may take the library's delay cells, each of which gives
# the hold of two or three buffers. Other repairs would use them as weak
# buffers on long wires.
proc repair_hold {args} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
  unset_dont_use $delay_cells
  repair_timing -hold {*}$args
  set_dont_use $delay_cells
}

# Sign-off times one corner per session, so at FF its reference register
# for the mean clock arrival is the one nearest the FF mean. This session's,
# chosen over both corners, can be later at FF, and inputs would then meet
# hold here and miss there. The repair stages take the difference of the two
# registers' early arrivals at FF off the inputs' hold budget.
proc ff_arrival {pin} {
  with_output_to_variable text {report_arrival -scene ff -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  list $early $late
}

proc add_input_hold_margin {} {
  set reference [at_mean_arrival clk]
  set pin  [lindex $reference [expr {[lsearch -exact $reference -reference_pin] + 1}]]
  set mean [mean_clock_arrival clk ff]
  set nearest {}
  foreach register [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![string match SDFH* [get_property [$register instance] ref_name]]} {
      continue
    }
    lassign [ff_arrival $register] early late
    set gap [expr {abs(($early + $late) / 2 - $mean)}]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} {
      set nearest [list $gap $early [get_full_name $register]]
    }
  }
  set margin [expr {max(0.0, [lindex [ff_arrival $pin] 0] - [lindex $nearest 1])}]
  puts [format "input hold margin: %.1f ps, %s against %s" $margin [get_full_name $pin] [lindex $nearest 2]]
  set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
  set_input_delay {*}$reference -min [expr {-$margin}] $inputs
}
