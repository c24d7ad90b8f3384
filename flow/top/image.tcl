# ----------------------------------------------------------------------------
# image.tcl : picture of the placed or routed top
# ----------------------------------------------------------------------------
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.2}]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$stage.def

# Cells are drawn only above a few pixels, hence the fine resolution. The
# supply straps are left out so that they do not hide the placement.
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [file normalize $::env(RESULTS_DIR)/$stage.png]
