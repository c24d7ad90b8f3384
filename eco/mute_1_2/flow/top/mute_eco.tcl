# ----------------------------------------------------------------------------
# mute_eco.tcl : bus mute ECO on the routed engine of release 1.1
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] .. common extraction.tcl]
source [file join [file dirname [info script]] .. common eco_checks.tcl]

read_scenes
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_constraints
set_wire_values
set_dont_use $top_dont_use
source $::env(ECO_CONES)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/8_mute_eco.rpt
file delete $report

proc note {text} {
  puts "mute_eco: $text"
  set handle [open $::report a]
  puts $handle $text
  close $handle
}

# Names as the database keeps them, with the bus brackets escaped
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  $iterm getNet
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# ============================================================================
# Start state
# ============================================================================

# Connections of every net and the placement status of every cell, so that
# the nets whose pins change can be found and the start cells held
proc connections {net} {
  lsort [lmap iterm [$net getITerms] {
    expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
  }]
}

set start_pins {}
foreach net [$block getNets] {
  dict set start_pins [$net getName] [connections $net]
}
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  set start_places([$inst getName]) [$inst getLocation]
}
note "start: [dict size $start_status] cells, [dict size $start_pins] nets"

# Fill comes out for the new cells and goes in again after them. The global
# router follows every net whose pins change from here on.
remove_fillers
global_route -start_incremental

# Leaves of the spine's register tree: the nets below its root buffer that
# reach register clock pins
set leaves {}
set nets [list [root_net clk_registers_buffer]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![is_clock_gate $inst]} {
      dict set leaves [$net getName] 1
    } elseif {![$master isBlock] && ![$master isSequential]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
note "register tree: [dict size $leaves] leaves"

# ============================================================================
# Netlist edits
# ============================================================================

# A port's logic starts behind its input buffer, so that the port keeps a
# single load
proc boundary_net {entry} {
  lassign $entry kind name pin bit
  switch $kind {
    register {
      return [pin_net [find_inst $name] $pin]
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "no port $name"
      }
      set net [$bterm getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [pin_net [[lindex $loads 0] getInst] Y]
      }
      return $net
    }
    macro {
      return [pin_net [find_inst $name] "$pin\[$bit\]"]
    }
    net {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        error "no net $name in the start database"
      }
      return $net
    }
    default {
      error "no net for a $kind at the boundary"
    }
  }
}

set net_count 0
proc new_net {} {
  set name mute_eco_net_[incr ::net_count]
  odb::dbNet_create $::block $name
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no cell $name"
  }
  return $found
}

# Nets of the patched netlist: new registers' outputs first, then the
# boundary in the start database, then a new net for every other
set netmap {}
set new_registers {}
set changed_registers {}
foreach entry $eco_registers {
  lassign $entry name cell kind links reads
  if {$kind eq "new"} {
    dict set netmap [dict get $links QN] [new_net]
    lappend new_registers $entry
  } else {
    lappend changed_registers $entry
  }
}
foreach entry $eco_boundary {
  lassign $entry key where
  if {[lindex $where 0] eq "register" && [dict exists $netmap $key]} {
    continue
  }
  dict set netmap $key [boundary_net $where]
}
proc net_of {key} {
  if {![dict exists $::netmap $key]} {
    dict set ::netmap $key [new_net]
  }
  dict get $::netmap $key
}

# Cells of the input logic, with new names
set cell_count 0
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name cell links
  set inst [odb::dbInst_create $block [master $cell] mute_eco_[incr cell_count]]
  foreach {pin key} $links {
    [$inst findITerm $pin] connect [net_of $key]
  }
  lappend new_cells $inst
}

# New registers go in as their scan twins, as every spine flip-flop does
set new_flops {}
foreach entry $new_registers {
  lassign $entry name cell kind links reads
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> size flavour]} {
    error "no scan twin for $cell"
  }
  set inst [odb::dbInst_create $block [master SDFHx${size}_ASAP7_75t_$flavour] [db_name $name]]
  [$inst findITerm D] connect [net_of [dict get $links D]]
  [$inst findITerm QN] connect [net_of [dict get $links QN]]
  lappend new_flops [list $inst $reads]
}

# Changed registers take their new input, and the old one is swept below
set old_inputs {}
foreach entry $changed_registers {
  lassign $entry name cell kind links reads
  set iterm [[find_inst $name] findITerm D]
  lappend old_inputs [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_of [dict get $links D]]
}
note "added: $cell_count cells of input logic, [llength $new_flops] flip-flops, $net_count nets;\
 [llength $changed_registers] registers take new inputs"


# ============================================================================
# Placement from the data flow
# ============================================================================

# Each new flip-flop sits at the centroid of the start registers that its
# input logic reads, each weighted by the inverse of the number of new
# flip-flops that read it, so that a bit lands by its own data rather than
# by the decode that all bits share. Each gate sits between its own ends.
set readers {}
foreach pair $new_flops {
  foreach name [lindex $pair 1] {
    dict incr readers $name
  }
}
foreach pair $new_flops {
  lassign $pair inst reads
  if {![llength $reads]} {
    error "[$inst getName] reads no start register"
  }
  set sx 0.0
  set sy 0.0
  set weights 0.0
  foreach name $reads {
    set weight [expr {1.0 / [dict get $readers $name]}]
    lassign [center [find_inst $name]] x y
    set sx [expr {$sx + $weight * $x}]
    set sy [expr {$sy + $weight * $y}]
    set weights [expr {$weights + $weight}]
  }
  $inst setLocation [expr {int($sx / $weights)}] [expr {int($sy / $weights)}]
  $inst setPlacementStatus PLACED
}

# Neighbours of a gate: on a new net every pin, on a start net its driver
# alone, since a start register's output may run anywhere
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[string match mute_eco_net_* [$net getName]]} {
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend found [$other getInst]
        }
      }
    } else {
      set driver [driver_inst $net]
      if {$driver ne "NULL" && $driver ne $inst} {
        lappend found $driver
      }
    }
  }
  return $found
}

set flop_points [lmap pair $new_flops {center [lindex $pair 0]}]
set middle [list [expr {[tcl::mathop::+ {*}[lmap point $flop_points {lindex $point 0}]] / [llength $flop_points]}] \
                 [expr {[tcl::mathop::+ {*}[lmap point $flop_points {lindex $point 1}]] / [llength $flop_points]}]]
set gate_points {}
foreach inst $new_cells {
  dict set gate_points $inst $middle
}
for {set pass 0} {$pass < 40} {incr pass} {
  foreach inst $new_cells {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach other [neighbours $inst] {
      set point [expr {[dict exists $gate_points $other] ? [dict get $gate_points $other] : [center $other]}]
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
      incr count
    }
    dict set gate_points $inst [list [expr {$sx / $count}] [expr {$sy / $count}]]
  }
}
# A gate that drives a changed start register sits at that register, so
# that the register's own input stays short as it was
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set sink [$load getInst]
      if {[$load isInputSignal] && [dict exists $start_status [$sink getName]] && [[$sink getMaster] isSequential]} {
        dict set gate_points $inst [center $sink]
      }
    }
  }
}
dict for {inst point} $gate_points {
  $inst setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
  $inst setPlacementStatus PLACED
}

# Legal places first, since the clock leaf and the chain are chosen by them
proc hold_start_cells {status} {
  dict for {name was} $::start_status {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && $was in {PLACED LOCKED FIRM}} {
      $inst setPlacementStatus [expr {$status eq "start" ? $was : "LOCKED"}]
    }
  }
}
hold_start_cells locked
detailed_placement
hold_start_cells start

foreach pair $new_flops {
  set inst [lindex $pair 0]
  lassign [center $inst] x y
  note [format "flip-flop %-48s at (%6.1f, %6.1f) um" [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# A start signal reaches its old loads through repeaters. A new load takes
# the signal from the repeater nearest to it, so that no second run of
# repeaters follows the first. Where the old repeaters carry the signal
# inverted, as the old input of out_data does, a new inverter at the load
# takes it from them. Delay cells for hold are not used.
proc repeater_tree {net} {
  set found [list $net]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
          && [dict exists $::start_status [$inst getName]]} {
        set out [pin_net $inst Y]
        lappend found $out
        lappend nets $out
      }
    }
  }
  return $found
}

proc inverted_trees {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]
        && [dict exists $::start_status [$inst getName]]} {
      lappend found {*}[repeater_tree [pin_net $inst Y]]
    }
  }
  return $found
}

proc distance_to {net x y} {
  set driver [driver_inst $net]
  if {$driver eq "NULL"} {
    return 1e30
  }
  lassign [center $driver] dx dy
  expr {abs($dx - $x) + abs($dy - $y)}
}

# An inverter costs about what 20 um of wire does
set inverter_cost [expr {20 * $dbu}]
set rehooked 0
set inverters 0
foreach inst [concat $new_cells [lmap pair $new_flops {lindex $pair 0}]] {
  lassign [center $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [string match mute_eco_net_* [$net getName]] || [$net isSpecial]} {
      continue
    }
    set best $net
    set best_cost [distance_to $net $x $y]
    set invert 0
    foreach candidate [repeater_tree $net] {
      set cost [distance_to $candidate $x $y]
      if {$cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
    foreach candidate [inverted_trees $net] {
      set cost [expr {[distance_to $candidate $x $y] + $inverter_cost}]
      if {$cost < $best_cost} {
        set best $candidate
        set best_cost $cost
        set invert 1
      }
    }
    if {$best eq $net} {
      continue
    }
    $iterm disconnect
    if {$invert} {
      set inverter [odb::dbInst_create $block [master INVx1_ASAP7_75t_R] mute_eco_[incr cell_count]]
      [$inverter findITerm A] connect $best
      set output [new_net]
      [$inverter findITerm Y] connect $output
      $inverter setLocation [expr {int($x)}] [expr {int($y)}]
      $inverter setPlacementStatus PLACED
      lappend new_cells $inverter
      $iterm connect $output
      incr inverters
    } else {
      $iterm connect $best
    }
    incr rehooked
  }
}
note "repeaters: $rehooked inputs of new cells take a start signal from a nearer repeater, $inverters through a new inverter"

# Old input logic that nothing reads any more, back to its registers. It
# is swept after the new loads have taken their repeaters.
set removed {}
set gone {}
set nets $old_inputs
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $gone $net] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] > 0} {
    continue
  }
  set inst [driver_inst $net]
  if {$inst ne "NULL"} {
    set cell [$inst getMaster]
    if {[$cell isSequential] || [$cell isBlock] || [$cell getType] ne "CORE"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict set gone $net 1
    odb::dbNet_destroy $net
  }
}
set handle [open $::env(RESULTS_DIR)/8_mute_removed.txt w]
puts $handle [join [lsort $removed] \n]
close $handle
note "removed: [llength $removed] cells of old input logic"

# ============================================================================
# Clock, scan enable and chains
# ============================================================================

# Nearest start flip-flop to a point, among those that a test accepts
proc nearest_flop {point test} {
  lassign $point x y
  set best NULL
  set best_distance 1e30
  foreach inst $::start_flops {
    if {![{*}$test $inst]} {
      continue
    }
    lassign [center $inst] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set start_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match mute_eco* [$inst getName]]
      && [dict exists $start_status [$inst getName]]} {
    lappend start_flops $inst
  }
}

proc on_register_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  expr {$net ne "NULL" && [dict exists $::leaves [$net getName]]}
}

# Each new flip-flop joins the leaf and takes the scan enable of the nearest
# start flip-flop on the register tree. At most eight new clock pins go to
# one leaf, so that no leaf's delay moves far from its neighbours.
set leaf_added {}
proc open_register_leaf {inst} {
  if {![on_register_leaf $inst]} {
    return 0
  }
  set net [[[$inst findITerm CLK] getNet] getName]
  expr {![dict exists $::leaf_added $net] || [dict get $::leaf_added $net] < 8}
}
foreach pair $new_flops {
  set inst [lindex $pair 0]
  set neighbour [nearest_flop [center $inst] open_register_leaf]
  dict incr leaf_added [[pin_net $neighbour CLK] getName]
  [$inst findITerm CLK] connect [pin_net $neighbour CLK]
  [$inst findITerm SE] connect [pin_net $neighbour SE]
  note [format "  %-48s clock %s from %s" [$inst getName] [[pin_net $neighbour CLK] getName] [$neighbour getName]]
}

# Chains of the spine, from each scan input port through buffers and
# flip-flops to its scan output port
proc next_scan_pin {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list $iterm $iterm]
    } elseif {[is_buffer $inst]} {
      foreach hit [next_scan_pin [pin_net $inst Y]] {
        lappend found [list $iterm [lindex $hit 1]]
      }
    }
  }
  return $found
}

proc trace_chain {port} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  set flops {}
  while 1 {
    set hits [next_scan_pin $net]
    if {[llength $hits] == 0} {
      break
    }
    if {[llength $hits] > 1} {
      error "chain from $port forks after [llength $flops] flip-flops"
    }
    set inst [[lindex $hits 0 1] getInst]
    lappend flops $inst
    set net [pin_net $inst QN]
  }
  return $flops
}

set spine_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  dict set spine_chains $chain [trace_chain "scan_in\[[expr {256 + $chain}]\]"]
}

# A group joins the chain that passes nearest its first flip-flop, after
# that chain's nearest flip-flop, and runs from there in nearest-neighbour
# order. The link that left that flip-flop now leaves the group's last.
proc insert_group {flops} {
  set first [lindex $flops 0]
  lassign [center $first] x y
  set best_chain -1
  set best_index -1
  set best_distance 1e30
  dict for {chain members} $::spine_chains {
    set index -1
    foreach inst $members {
      incr index
      if {![on_register_leaf $inst]} {
        continue
      }
      lassign [center $inst] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best_chain $chain
        set best_index $index
        set best_distance $distance
      }
    }
  }
  set members [dict get $::spine_chains $best_chain]
  set after [lindex $members $best_index]

  set order {}
  set left $flops
  set point [center $after]
  while {[llength $left]} {
    set pick 0
    set pick_distance 1e30
    set index 0
    foreach inst $left {
      lassign [center $inst] fx fy
      set distance [expr {abs($fx - [lindex $point 0]) + abs($fy - [lindex $point 1])}]
      if {$distance < $pick_distance} {
        set pick $index
        set pick_distance $distance
      }
      incr index
    }
    set inst [lindex $left $pick]
    set left [lreplace $left $pick $pick]
    lappend order $inst
    set point [center $inst]
  }

  set out_net [pin_net $after QN]
  set hits [next_scan_pin $out_net]
  set link {}
  if {[llength $hits] == 1} {
    set link [lindex $hits 0 0]
    $link disconnect
  }
  set net $out_net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [pin_net $inst QN]
  }
  if {$link ne {}} {
    $link connect $net
  } else {
    # The chain ended at this flip-flop: its scan output now follows the
    # group's last flip-flop
    foreach bterm [$out_net getBTerms] {
      error "chain $best_chain ends on a port at [$after getName], which this script does not move"
    }
  }
  dict set ::spine_chains $best_chain [linsert $members [expr {$best_index + 1}] {*}$order]
  note [format "chain %d: %d flip-flops join after %s" $best_chain [llength $order] [$after getName]]
}

set bridge_group {}
set adder_group  {}
foreach pair $new_flops {
  set inst [lindex $pair 0]
  if {[string match *u_reg_bridge* [$inst getName]]} {
    lappend bridge_group $inst
  } else {
    lappend adder_group $inst
  }
}
insert_group $bridge_group
insert_group $adder_group

# ============================================================================
# Legal placement and routing of what changed
# ============================================================================

# Nets whose pins differ from an earlier state, and the new ones
proc pin_state {} {
  set state {}
  foreach net [$::block getNets] {
    dict set state [$net getName] [connections $net]
  }
  return $state
}

proc changed_nets {state} {
  set found {}
  foreach net [$::block getNets] {
    set name [$net getName]
    if {![dict exists $state $name] || [dict get $state $name] ne [connections $net]} {
      lappend found $net
    }
  }
  return $found
}

# Only the nets that changed since the last routing lose their wires
proc place_and_route {stage state} {
  hold_start_cells locked
  detailed_placement
  hold_start_cells start
  check_placement

  foreach net [changed_nets $state] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/8_mute_congestion.rpt
  filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
                    DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_*
                    FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement
  detailed_route -output_drc $::env(REPORTS_DIR)/8_mute_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
  check_antennas
  read_extracted_parasitics $stage
  read_constraints
}

# Moved start cells, which the ECO must leave at zero
proc moved_cells {} {
  set moved 0
  dict for {name was} $::start_status {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [info exists ::start_places($name)] && [$inst getLocation] ne $::start_places($name)} {
      incr moved
    }
  }
  return $moved
}
global_connect
place_and_route placed $start_pins

# Hold keeps the 7 ps floor of release 1.1's ECO. The new logic comes from
# synthesis without the repair that its neighbours had, so setup is repaired
# until every scene keeps 10 ps, which flat timing may take back.
set hold_floor  7.0
set setup_floor 10.0
proc mute_violations {} {
  set counts [eco_violations {func_ss shift_ss} {func_ff shift_ff} $::hold_floor]
  if {[dict get $counts setup] == 0 && [dict get $counts setup_wns] < $::setup_floor} {
    dict set counts setup 1
  }
  return $counts
}
set counts [mute_violations]
eco_report $report "placed" $counts

# ============================================================================
# Repair
# ============================================================================

# Start cells keep their size, and repair only buffers their nets and sizes
# the new cells. Hold repair alone may take the library's delay cells.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
proc new_cell_names {} {
  lmap inst [$::block getInsts] {
    expr {[dict exists $::start_status [$inst getName]] ? [continue] : [$inst getName]}
  }
}

for {set round 1} {$round <= 5 && [eco_count $counts] > 0} {incr round} {
  set state [pin_state]
  remove_fillers
  global_route -start_incremental
  set_dont_touch [get_cells *]
  unset_dont_touch [get_cells [new_cell_names]]

  # New wires are estimated until they are routed, so slew and load keep a
  # margin of a fifth
  repair_design -slew_margin 20 -cap_margin 20
  if {[dict get $counts setup] > 0} {
    repair_timing -setup -setup_margin [expr {$setup_floor + 5}] -skip_cell_moves -skip_last_gasp \
      -skip_pin_swap -skip_gate_cloning
  }
  if {[dict get $counts hold] > 0} {
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_floor -hold_beyond 3 -hold_missed_only -skip_cell_moves
    set_dont_use $delay_cells
  }
  unset_dont_touch [get_cells *]
  place_and_route round_$round $state
  set counts [mute_violations]
  eco_report $report "after round $round" $counts
}

# ============================================================================
# Results
# ============================================================================

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && ![[$inst getMaster] isFiller]} {
    incr added
  }
}
note "cells added [expr {$added}], start cells moved [moved_cells], nets with changed pins [llength [changed_nets $start_pins]]"

set handle [open $::env(RESULTS_DIR)/8_mute_chains.rpt w]
set longest 0
dict for {chain members} $spine_chains {
  set members [trace_chain "scan_in\[[expr {256 + $chain}]\]"]
  puts $handle [format "chain %2d on port %d: %4d flip-flops" $chain [expr {256 + $chain}] [llength $members]]
  set longest [expr {max($longest, [llength $members])}]
}
puts $handle "Chains: 16, longest $longest"
close $handle

write_db      $::env(RESULTS_DIR)/6_final.odb
write_def     $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
file copy -force [read_extracted_parasitics final] $::env(RESULTS_DIR)/6_final.spef
