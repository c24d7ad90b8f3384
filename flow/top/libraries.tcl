# ----------------------------------------------------------------------------
# libraries.tcl : technology, cell and slice views for the top
# ----------------------------------------------------------------------------

# Physical views
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# Slow corner timing views
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
