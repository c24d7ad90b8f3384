# ----------------------------------------------------------------------------
# image.tcl : picture of the placed or routed slice
# ----------------------------------------------------------------------------
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "4_place"}]
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$stage.def

# Without the GUI, each -display_option stays set for the rest of the
# session, so the supply nets are hidden in two passes and the second picture
# is the one kept
set picture $::env(RESULTS_DIR)/$stage.png
save_image -resolution $resolution -display_option {Nets/Power false}  $picture
save_image -resolution $resolution -display_option {Nets/Ground false} $picture
