# ----------------------------------------------------------------------------
# pdn.tcl : top supply grid on M8 and M9 down to slices and rails
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(RESULTS_DIR)/1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The platform leaves M8 and M9 without resistance, which stops drop
# analysis later on. The values are those of the extraction rules, and the
# database keeps them.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Slice supply pins
# ----------------------------------------------------------------------------
# Every slice pin is an M6 strap across the whole slice, and the VDD and VSS
# straps stand in pairs 5.4 um apart. The drop analysis draws a hard block's
# current from the middle of each of its pin shapes, so the top's M7 pair
# straddles that middle line and each M8 pair straddles an M6 pair.
set slice_master [[ord::get_db] findMaster mix_slice]
set pin_middle_x {}
set pin_rows     {}
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "M6"} {
        continue
      }
      lappend pin_middle_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      lappend pin_rows     [expr {([$shape yMin] + [$shape yMax]) / 2}]
    }
  }
}
set pin_middle_x [lsort -unique -integer $pin_middle_x]
if {[llength $pin_middle_x] != 1} {
  error "slice M6 supply pins do not share one middle: $pin_middle_x"
}
set pin_rows [lsort -integer $pin_rows]
set pair_y   [expr {([lindex $pin_rows 0] + [lindex $pin_rows 1]) / 2.0 / $dbu}]
set middle_x [expr {double($pin_middle_x) / $dbu}]

# Straps over the slices, in um
set m7_width   0.544
set m7_space   0.072
set m7_pitch   5.400
set m8_width   1.700
set m8_space   1.000
set m8_pitch   5.400

# Offsets count from the slice's origin to the centre of the first strap
proc first_offset {centre pitch} {
  expr {$centre - floor($centre / $pitch) * $pitch}
}
set m7_offset [first_offset [expr {$middle_x - ($m7_width + $m7_space) / 2}] $m7_pitch]
set m8_offset [first_offset [expr {$pair_y - ($m8_width + $m8_space) / 2}] $m8_pitch]
puts [format "pdn: slice pins meet at x %.3f um, first pair at y %.3f um; M7 offset %.3f, M8 offset %.3f" \
  $middle_x $pair_y $m7_offset $m8_offset]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M8 and M9 carry nothing but power, so their straps take two thirds of
# each layer: the widest that the rules allow with the 1 um spacing of
# wide metal. A bump's 16 um pad then covers two or three straps of its net.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.480 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid top -layer M8 -width 1.700 -spacing 1.000 -pitch  5.40 -offset 1.000
add_pdn_stripe -grid top -layer M9 -width 2.000 -spacing 1.000 -pitch  6.00 -offset 1.000

# The default via arrays from M6 up break the cut spacing rules of the kit,
# so V6, V7 and V8 get a wider cut pitch. Arrays between wide straps stop
# at 6 x 6 cuts, which keeps the drop of an array under 0.2 ohm without
# millions of cuts.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078 -max_rows 6 -max_columns 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114 -max_rows 6 -max_columns 6

# ----------------------------------------------------------------------------
# Slice grid
# ----------------------------------------------------------------------------
# Top signals cross the slices on M7 only where they must, so M7 over a
# slice takes a pair of straps every 5.4 um, one pair on the pins' middle.
define_pdn_grid -name slice -macro -cells mix_slice -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid slice -layer M7 -width $m7_width -spacing $m7_space -pitch $m7_pitch \
  -offset [format %.3f $m7_offset] -starts_with GROUND
add_pdn_stripe -grid slice -layer M8 -width $m8_width -spacing $m8_space -pitch $m8_pitch \
  -offset [format %.3f $m8_offset] -starts_with GROUND
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8} -cut_pitch 0.078 -max_rows 6 -max_columns 6
add_pdn_connect -grid slice -layers {M8 M9} -cut_pitch 0.114 -max_rows 6 -max_columns 6

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Each slice must have an M7 strap of each net within 0.5 um of its pins'
# middle, or the offsets above have missed
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $slice_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set centre [expr {[$box xMax] - $pin_middle_x}]
  } else {
    set centre [expr {[$box xMin] + $pin_middle_x}]
  }
  foreach net_name {VDD VSS} {
    set nearest ""
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} {
          continue
        }
        if {[$shape yMax] < [$box yMin] || [$shape yMin] > [$box yMax]} {
          continue
        }
        set distance [expr {abs(([$shape xMin] + [$shape xMax]) / 2 - $centre) / double($dbu)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
    if {$nearest eq "" || $nearest > 0.5} {
      error "no $net_name M7 strap within 0.5 um of the middle of [$inst getName] (nearest $nearest um)"
    }
    puts [format "pdn: %s %s M7 strap %.3f um from the pins' middle" [$inst getName] $net_name $nearest]
  }
}

write_db $::env(RESULTS_DIR)/2_pdn.odb
write_def $::env(RESULTS_DIR)/2_pdn.def
