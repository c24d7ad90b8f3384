# ----------------------------------------------------------------------------
# meter_image.tcl : picture of the meter ECO region
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The region holds every cell on a rerouted net, with 8 um around it
set handle [open $::env(RESULTS_DIR)/8_meter_nets.txt]
set names [split [string trim [read $handle]] \n]
close $handle

set x0 1e30
set y0 1e30
set x1 -1e30
set y1 -1e30
foreach name $names {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set area [lmap value [list $x0 $y0 $x1 $y1] sign {-1 -1 1 1} {expr {$value / double($dbu) + 8 * $sign}}]
puts "meter_image: region [format {%.1f %.1f %.1f %.1f} {*}$area] um"

save_image -area $area -resolution 0.03 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [file normalize $::env(RESULTS_DIR)/8_meter_region.png]
