# ----------------------------------------------------------------------------
# grid_image.tcl : pictures of the top supply grid
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/2_pdn.def

proc hidden {layers} {
  set options {}
  foreach layer $layers {
    lappend options -display_option [list Layers/$layer false]
  }
  return $options
}

# Whole die, M8 and M9 only
save_image -resolution 1.0 {*}[hidden {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7}] \
  [file normalize $::env(RESULTS_DIR)/2_pdn_grid.png]
