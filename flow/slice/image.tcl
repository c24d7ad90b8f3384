# ----------------------------------------------------------------------------
# image.tcl : picture of the placed slice
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/4_place.def

# Without the GUI, each -display_option stays set for the rest of the
# session, so the supply nets are hidden in two passes and the second picture
# is the one kept
set picture $::env(RESULTS_DIR)/4_place.png
save_image -resolution 0.1 -display_option {Nets/Power false}  $picture
save_image -resolution 0.1 -display_option {Nets/Ground false} $picture
