# ----------------------------------------------------------------------------
# meter_eco.tcl : meter change of release 1.4 from spare cells
# ----------------------------------------------------------------------------
read_db $::env(ECO_START_DB)

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/8_meter_eco.rpt
file delete $report

proc note {text} {
  puts "meter_eco: $text"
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
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc microns {point} {
  format "(%.1f, %.1f)" [expr {[lindex $point 0] / double($::dbu)}] [expr {[lindex $point 1] / double($::dbu)}]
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

# Layers that a net's wires and via cuts take. A via's landing pads stay
# within the metal that it joins.
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set walker [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [[$shape getVia] getTechVia]
      }
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} {
          dict set layers [$layer getName] 1
        }
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  lsort [dict keys $layers]
}

# Only these masks may change
set free_layers {M2 M3 M4 V1 V2 V3}

# ============================================================================
# Registers that change
# ============================================================================

# The level code of a muted bus becomes 15 and its saturation flag zero.
# The flip-flops keep the output inverted, so D is the register's next
# state: a code bit takes D | mute, which is NAND2(INV(D), ~mute), and the
# flag D & ~mute, which is AND2(D, ~mute).
set changes {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend changes [list "u_spine.u_peak_meter.level_code\[$bit\]\$_DFF_P_" code]
}
lappend changes [list {u_spine.u_peak_meter.level_saturated$_DFF_P_} flag]

set mute_flop [find_inst {u_spine.u_bus_adder.out_mute$_DFF_P_}]
if {[[$mute_flop getMaster] findMTerm QN] eq "NULL"} {
  error "[$mute_flop getName] has no inverted output"
}

# ============================================================================
# Spares by query
# ============================================================================

# A spare is free while every input sits on its group's tie net and its
# output is open
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_(\w+)_(\d+)$} [$inst getName] -> group kind copy]} {
    continue
  }
  set tie [$block findNet ${group}_low]
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
      set free 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares $kind $inst
  }
}
dict for {kind cells} $spares {
  note [format "free spares: %-5s %3d" $kind [llength $cells]]
}

set taken {}
proc take_spare {kind near} {
  set best NULL
  set best_distance 1e30
  foreach inst [dict get $::spares $kind] {
    if {[dict exists $::taken $inst]} {
      continue
    }
    set gap [distance [center $inst] $near]
    if {$gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    error "no free spare of kind $kind"
  }
  dict set ::taken $best 1

  # Spares and their tie nets are kept from repair by a mark that edits
  # must lift
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  return $best
}

# ============================================================================
# Mute source
# ============================================================================

# The inverted mute runs from the flip-flop's QN through repeaters to the
# output gates. The new gates take it from the net of that tree whose
# driver is nearest to the changed registers, among nets whose wires lie
# on the free masks alone, because every net whose pins change is routed
# again.
set mute_nets {}
set nets [list [list [pin_net $mute_flop QN] 1]]
while {[llength $nets]} {
  set nets [lassign $nets entry]
  lassign $entry net inverted
  if {$inverted} {
    lappend mute_nets $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || [string match spare_* [$inst getName]]} {
      continue
    }
    if {[string match BUF* $cell] || [string match HB* $cell]} {
      lappend nets [list [pin_net $inst Y] $inverted]
    } elseif {[string match INV* $cell]} {
      lappend nets [list [pin_net $inst Y] [expr {!$inverted}]]
    }
  }
}

set register_points [lmap change $changes {center [find_inst [lindex $change 0]]}]
set middle [list [expr {[tcl::mathop::+ {*}[lmap point $register_points {lindex $point 0}]] / [llength $register_points]}] \
                 [expr {[tcl::mathop::+ {*}[lmap point $register_points {lindex $point 1}]] / [llength $register_points]}]]

set mute_net NULL
set best_distance 1e30
foreach net $mute_nets {
  set layers [wire_layers $net]
  set held [lmap layer $layers {expr {$layer in $free_layers ? [continue] : $layer}}]
  set gap [distance [center [driver_inst $net]] $middle]
  note [format "mute net %-40s %3d pins, driver %.1f um away, layers %s" [$net getName] \
    [llength [$net getITerms]] [expr {$gap / double($dbu)}] [join $layers ,]]
  if {[llength $held] == 0 && $gap < $best_distance} {
    set mute_net $net
    set best_distance $gap
  }
}
if {$mute_net eq "NULL"} {
  error "no net of the inverted mute lies on the free masks alone"
}
note "mute taken from [$mute_net getName]"

# ============================================================================
# Netlist edits
# ============================================================================

set net_count 0
proc new_net {} {
  odb::dbNet_create $::block meter_eco_net_[incr ::net_count]
}

# An input leaves its tie net for a signal
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[[$inst getMaster] getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    dict set ::changed_nets [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed_nets [$net getName] 1
}

set changed_nets {}
set used {}
foreach change $changes {
  lassign $change name kind
  set flop [find_inst $name]
  set here [center $flop]
  set data [pin_net $flop D]
  if {$kind eq "code"} {
    set inverter [take_spare inv $here]
    set gate     [take_spare nand $here]
    set inverted [new_net]
    set output   [new_net]
    connect $inverter A $data
    connect $inverter Y $inverted
    connect $gate A $inverted
    connect $gate B $mute_net
    connect $gate Y $output
    lappend used [list $inverter $name] [list $gate $name]
  } else {
    set gate   [take_spare and $here]
    set output [new_net]
    connect $gate A $data
    connect $gate B $mute_net
    connect $gate Y $output
    lappend used [list $gate $name]
  }
  connect $flop D $output
}

foreach entry $used {
  lassign $entry inst register
  note [format "spare %-22s %-22s at %-16s for %s, %.1f um away" [$inst getName] [[$inst getMaster] getName] \
    [microns [center $inst]] $register [expr {[distance [center $inst] [center [find_inst $register]]] / double($dbu)}]]
}

# ============================================================================
# Nets to route again
# ============================================================================

# Every net whose pins changed loses its wires. One that had wires on a
# held mask would change that mask when routed again, which stops the ECO.
set held_wires {}
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  set layers [wire_layers $net]
  note [format "route again %-40s %3d pins, old layers %s" $name [llength [$net getITerms]] [join $layers ,]]
  foreach layer $layers {
    if {$layer ni $free_layers} {
      lappend held_wires "$name on $layer"
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {[llength $held_wires]} {
  error "nets to route again have wires on held masks: [join $held_wires {, }]"
}
note "nets to route again: [dict size $changed_nets], spares taken: [llength $used]"

set handle [open $::env(RESULTS_DIR)/8_meter_nets.txt w]
puts $handle [join [lsort [dict keys $changed_nets]] \n]
close $handle

write_db  $::env(RESULTS_DIR)/8_meter_edit.odb
write_def $::env(RESULTS_DIR)/8_meter_edit.def
