# ----------------------------------------------------------------------------
# meter_route.tcl : routing of the meter ECO's nets on M2 to M5
# ----------------------------------------------------------------------------
# The router also moves the wires of nets beside the ones that it routes.
# In this scratch session every other net therefore becomes a special net
# whose wires are fixed shapes, so that only the ECO's nets are routed. The
# session starts from the DEF because the same edit on the read database
# stopped the router.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/8_meter_edit.def
source [file join [file dirname [info script]] meter_rules.tcl]

set block [ord::get_db_block]

set handle [open $::env(RESULTS_DIR)/8_meter_nets.txt]
set routed {}
foreach name [split [string trim [read $handle]] \n] {
  dict set routed $name 1
}
close $handle

# ============================================================================
# Other nets as fixed shapes
# ============================================================================

set held 0
set shapes 0
set grown 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set keepouts [rule_keepouts $net {M2 M3 M4}]
    set fixed  [odb::dbSWire_create $net ROUTED]
    set walker [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
        set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
        odb::dbSBox_create $fixed $via $x $y NONE
      } else {
        odb::dbSBox_create $fixed [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }

    # A clock wire holds its wider spacing as a grown shape of its own net
    foreach keepout $keepouts {
      odb::dbSBox_create $fixed {*}$keepout NONE
      incr grown
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "meter_route: $held nets held as $shapes fixed shapes and $grown clock keep-outs, [dict size $routed] nets to route"

# ============================================================================
# Routing
# ============================================================================

# The nets that lose their wires run on M2 to M4, so the new wires stay
# there too, and V4 and M5 keep release 1.3's masks
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 \
  -output_drc $::env(REPORTS_DIR)/8_meter_drc.rpt -verbose 1

# The grown clock boxes meet the held wires around them, which the router
# counts but cannot change. Only a violation on a routed net counts here.
set handle [open $::env(REPORTS_DIR)/8_meter_drc.rpt]
set violations 0
set ours 0
foreach line [split [read $handle] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  } elseif {[regexp {^\s*srcs:} $line]} {
    foreach source [regexp -all -inline {net:\S+} $line] {
      if {[dict exists $routed [string range $source 4 end]]} {
        incr ours
        puts "meter_route: $line"
        break
      }
    }
  }
}
close $handle
puts "meter_route: $violations violations among held shapes, $ours on routed nets"
if {$ours > 0} {
  error "$ours routing violations on the ECO's nets"
}

write_def $::env(RESULTS_DIR)/8_meter_routed.def
