# ----------------------------------------------------------------------------
# meter_rules.tcl : wider spacing of the clock wires, as boxes
# ----------------------------------------------------------------------------

# The clock tree's wires keep a non-default spacing from other wires except
# where they taper into a pin. Each box that holds the rule is returned
# grown by the spacing that the rule adds to the layer's own.
proc rule_keepouts {net layers} {
  set rule [$net getNonDefaultRule]
  set wire [$net getWire]
  if {$rule eq "NULL" || $wire eq "NULL"} {
    return {}
  }
  set boxes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set layer_rule NULL
  set last {}
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set layer_rule NULL
        set last {}
      } \
      $odb::dbWireDecoder_RULE {
        set layer_rule [$decoder getRule]
      } \
      $odb::dbWireDecoder_TECH_VIA - \
      $odb::dbWireDecoder_VIA {
        set layer [$decoder getLayer]
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $last] && $layer_rule ne "NULL" && [$layer getName] in $layers} {
          set half  [expr {[$layer_rule getWidth] / 2}]
          set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
          lassign $last x0 y0
          lassign $point x1 y1
          lappend boxes [list $layer \
            [expr {min($x0, $x1) - $half - $extra}] [expr {min($y0, $y1) - $half - $extra}] \
            [expr {max($x0, $x1) + $half + $extra}] [expr {max($y0, $y1) + $half + $extra}]]
        }
        set last $point
      }
  }
  return $boxes
}
