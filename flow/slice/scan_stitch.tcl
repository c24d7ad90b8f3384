# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location and the scan_en tree
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] corners.tcl]

read_corners {SS FF}
read_db $::env(RESULTS_DIR)/4_place.odb
read_constraints
set_wire_values
set_dont_use $slice_dont_use

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# ============================================================================
# Chains
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [center $inst] x y
    lappend flops [list $x $y $inst]
  }
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set flop_count  [llength $flops]
set chain_limit 300
if {$flop_count > $chains * $chain_limit} {
  error "$flop_count flip-flops do not fit $chains chains of $chain_limit"
}

# The chain pins are spread along the east edge from south to north, so
# chain c takes the c-th band of flip-flops by height. Inside its band a
# chain runs west along the lower half and back east along the upper half,
# starting and ending at the pin edge.
set flops [lsort -integer -index 1 [lsort -integer -index 0 $flops]]
set first_stage {sync[^.]*\.stage1}
set longest 0
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set from [expr {$chain * $flop_count / $chains}]
  set to   [expr {($chain + 1) * $flop_count / $chains - 1}]
  set band [lrange $flops $from $to]
  set half [expr {[llength $band] / 2}]
  set west [lsort -integer -decreasing -index 0 [lrange $band 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 0 [lrange $band $half end]]
  set order [lmap flop [concat $west $east] { lindex $flop 2 }]

  # A chain must not end on a synchronizer's first stage, which would take
  # an unsynchronized capture to the port, so the last other flop moves to
  # the end
  for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
    if {![regexp $first_stage [string map {\\ {}} [[lindex $order $last] getName]]]} {
      break
    }
  }
  if {$last != [llength $order] - 1} {
    set tail  [lindex $order $last]
    set order [lreplace $order $last $last]
    lappend order $tail
  }
  if {[regexp $first_stage [string map {\\ {}} [[lindex $order end] getName]]]} {
    error "chain $chain can only end on a synchronizer's first stage"
  }

  set net [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }

  # The output's buffer was fed by a tie cell until now
  set out_net [port_net "scan_out\[$chain\]"]
  set driver  [$out_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer [$driver getInst]
  set input  [$buffer findITerm A]
  set tie    [$input getNet]
  $input disconnect
  $input connect $net
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    set tie_cell [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $tie_cell
    odb::dbNet_destroy $tie
  }

  # The buffer starts beside its pin, and legalization finds it a site
  set pin_box [lindex [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBoxes] 0]
  set core    [$block getCoreArea]
  $buffer setLocation [expr {[$core xMax] - 2 * $dbu}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED

  set longest [expr {max($longest, [llength $order])}]
  incr stitched [llength $order]
}
puts "Chains: $chains, flip-flops stitched: $stitched, longest chain: $longest"

# ============================================================================
# scan_en tree
# ============================================================================

# The placer's repair buffered scan_en by load alone, with buffers and
# inverter pairs. That tree is taken out, and a new one is built by
# location: leaf buffers for up to 24 enable pins, then levels of up to 12
# buffers, up to the port.
set scan_enable [port_net scan_en]
set sinks   {}
set pending [list $scan_enable 0]
set removed {}
while {[llength $pending]} {
  set pending [lassign $pending net inverted]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set out_net [[$inst findITerm Y] getNet]
      lappend pending $out_net [expr {$inverted ^ [string match INV* $master]}]
      lappend removed $inst $out_net
    } elseif {[[$iterm getMTerm] getName] ne "SE"} {
      error "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName], which is no enable pin"
    } elseif {$inverted} {
      error "scan_en reaches [$inst getName]/SE inverted"
    } else {
      lappend sinks $iterm
    }
  }
}
foreach {inst net} $removed {
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "scan_en: [llength $sinks] enable pins, [expr {[llength $removed] / 2}] buffers and inverters removed"

# Cuts the points across their longer side into groups of at most limit,
# as few groups as that allows
proc split_by_place {points limit} {
  set count  [llength $points]
  set groups [expr {($count + $limit - 1) / $limit}]
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set cut    [expr {$count * ($groups / 2) / $groups}]
  concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
         [split_by_place [lrange $sorted $cut end] $limit]
}

set tree_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set points {}
foreach iterm $sinks {
  lassign [center [$iterm getInst]] x y
  lappend points [list $x $y $iterm]
}
set level  0
set limit  24
while {1} {
  set groups [split_by_place $points $limit]
  if {[llength $groups] == 1 && $level > 0} {
    break
  }
  set next {}
  set index 0
  foreach group $groups {
    set inst  [odb::dbInst_create $block $tree_buffer "scan_en_buffer_${level}_$index"]
    set net   [odb::dbNet_create $block "scan_en_${level}_$index"]
    set sum_x 0
    set sum_y 0
    foreach point $group {
      lassign $point x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$inst findITerm Y] connect $net
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend next [list $x $y [$inst findITerm A]]
    incr index
  }
  puts "scan_en tree level $level: [llength $groups] buffers"
  set points $next
  set limit  12
  incr level
}
foreach point $points {
  [lindex $point 2] connect $scan_enable
}

global_connect

# ============================================================================
# Ports, repair and legalization
# ============================================================================

# Every input gets a buffer of its own. The outputs already leave through
# buffers and inverters. Each input's net then stays as it is, because the
# timing repair of a later stage moved a clock gate's enable onto the
# smp_valid pin itself, ahead of its buffer, which sign-off refuses. The
# clock pin is left free for the tree and its pads.
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ne "clk"} {
    set_dont_touch [get_nets -of_objects $port]
  }
}

estimate_parasitics -placement
repair_design

# Spare cells, after the chains, so that no spare flip-flop joins one, and
# after the port buffers, so that the groups follow the logic where it
# stays
source [file join [file dirname [info script]] .. common spares.tcl]
add_spares 30 40 {u_scheduler. u_frame. u_regs. u_servo.}
global_connect

detailed_placement
optimize_mirroring
check_placement

report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db  $::env(RESULTS_DIR)/5_stitch.odb
write_def $::env(RESULTS_DIR)/5_stitch.def
