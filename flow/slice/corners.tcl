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
# functional constraints.
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

proc set_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform prices clock wire at over twice M5's resistance, though
  # the tree is routed on M4 to M6
  set_wire_rc -clock -layer M5
}

set slice_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Sign-off times one corner per session, and its register for the mean
# clock arrival came out 12 ps earlier at FF than this session's choice, so
# scan_in paths that met hold here missed there. The repair stages give
# every input path 20 ps more to hold.
proc add_input_hold_margin {} {
  set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
  set_input_delay {*}[at_mean_arrival clk] -min -20 $inputs
}
