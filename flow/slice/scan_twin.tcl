# ----------------------------------------------------------------------------
# scan_twin.tcl : scan twin of each flip-flop master
# ----------------------------------------------------------------------------

# DFFHQNxN and SDFHxN both drive QN as the complement of D (of SI in shift),
# so the swap keeps the polarity of every register
proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return SDFH${drive}_$suffix
  }
  return ""
}
