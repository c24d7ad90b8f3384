# ----------------------------------------------------------------------------
# spares.tcl : spare cell groups from the placed design
# ----------------------------------------------------------------------------

# Cells of one group, and its tie cell
set spare_mix {
  inv   INVx2_ASAP7_75t_R    2
  buf   BUFx4_ASAP7_75t_R    1
  nand  NAND2x1_ASAP7_75t_R  2
  nor   NOR2x1_ASAP7_75t_R   2
  aoi   AOI21x1_ASAP7_75t_R  1
  oai   OAI21x1_ASAP7_75t_R  1
  xor   XOR2x1_ASAP7_75t_R   1
  and   AND2x2_ASAP7_75t_R   1
  flop  SDFHx1_ASAP7_75t_R   1
}
set spare_tie TIELOx1_ASAP7_75t_R

# Groups at the centre of the logic cells of every tile of the given pitch
# that holds at least min_cells of them, and one more for each control
# unit, whose cells are found by their instance name prefix. A unit's group
# goes to the centre of its cells in the tile that holds most of them,
# because pipelines and trees carry some units' cells far from their
# control registers.
proc add_spares {pitch min_cells units} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]
  set step  [expr {round($pitch * $dbu)}]

  # Logic cells: placed standard cells, without taps, fill and the rest
  # of the physical cells
  set tiles {}
  set logic 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend tiles [list [expr {$x / $step}] [expr {$y / $step}]] [list $x $y]
    incr logic
  }

  set centres {}
  foreach tile [lsort -dictionary [dict keys $tiles]] {
    set points [dict get $tiles $tile]
    if {[llength $points] >= $min_cells} {
      lappend centres [list tile_[join $tile _] {*}[mean_point $points]]
    }
  }
  foreach unit $units {
    set unit_tiles {}
    foreach inst [$block getInsts] {
      if {[string match "${unit}*" [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend unit_tiles [list [expr {$x / $step}] [expr {$y / $step}]] [list $x $y]
      }
    }
    if {[dict size $unit_tiles] == 0} {
      error "spares: no cell of the control unit $unit"
    }
    set densest {}
    foreach tile [lsort -dictionary [dict keys $unit_tiles]] {
      if {[llength [dict get $unit_tiles $tile]] > [llength $densest]} {
        set densest [dict get $unit_tiles $tile]
      }
    }
    lappend centres [list unit_[string map {. _} [string trimright $unit .]] {*}[mean_point $densest]]
  }

  # Each group: its tie cell and net, then the cells with every input on
  # the tie net and every output open
  set tie_master [$db findMaster $::spare_tie]
  set added 0
  set index 0
  foreach centre $centres {
    lassign $centre origin x y
    set group "spare_$index"
    set tie [odb::dbInst_create $block $tie_master ${group}_tie]
    set low [odb::dbNet_create $block ${group}_low]
    [$tie findITerm L] connect $low
    set members [list $tie]
    foreach {kind cell count} $::spare_mix {
      set master [$db findMaster $cell]
      if {$master eq "NULL"} {
        error "spares: no cell $cell"
      }
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block $master ${group}_${kind}_$copy]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        lappend members $inst
      }
    }
    foreach inst $members {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      # Repair keeps every spare but the flip-flop, which the clock tree
      # builder refuses when marked
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
    }
    $low setDoNotTouch 1
    puts [format "spares: %-10s %-22s at (%.1f, %.1f) um, %d cells" $group $origin \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $members]]
    incr added [llength $members]
    incr index
  }
  puts [format "spares: %d groups, %d cells, %.2f%% of %d logic cells" \
    [llength $centres] $added [expr {100.0 * $added / $logic}] $logic]
}

proc mean_point {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}
