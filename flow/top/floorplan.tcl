# ----------------------------------------------------------------------------
# floorplan.tcl : outline, slices, keep-out, pins and spine regions
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] libraries.tcl]
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design mix_engine

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]

set slice_master [[ord::get_db] findMaster mix_slice]
set slice_width  [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

set spine_width   40.0
set channel       10.0
set south_band    72.0
set north_band    10.0
set keepout_size  60.0
set macro_halo     2.0

set die_width  [expr {ceil((2 * $slice_width + $spine_width) / $site_width) * $site_width}]
set die_height [expr {ceil(($south_band + 4 * $slice_height + 3 * $channel + $north_band) \
                           / $row_height) * $row_height}]

# The core stops one row short of the south and north edges, so that the
# rails and straps along them stay inside the die.
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $::env(MAKE_TRACKS)

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# Slices 0 to 3 stack up the west column in R0 and 4 to 7 the east column in
# MY, so that the pin edge of every slice faces the spine strip. place_macro
# snaps each copy onto the routing tracks, mirrored ones included.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mix_slice"} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> index
  set row    [expr {$index % 4}]
  set y      [expr {$south_band + $row * ($slice_height + $channel)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$die_width - $slice_width}] $y] \
      -orientation MY
  }
  $inst setPlacementStatus FIRM
  dict set slices $index $inst
}
if {[dict size $slices] != 8} {
  error "expected 8 instances of mix_slice, found [dict size $slices]"
}

set strip_left   [microns [[[dict get $slices 0] getBBox] xMax]]
set strip_right  [microns [[[dict get $slices 4] getBBox] xMin]]
set stack_bottom [microns [[[dict get $slices 0] getBBox] yMin]]
set stack_top    [microns [[[dict get $slices 3] getBBox] yMax]]
puts [format "floorplan: die %.3f x %.3f um, slice %.3f x %.3f um, strip %.3f to %.3f um" \
  $die_width $die_height $slice_width $slice_height $strip_left $strip_right]
for {set row 1} {$row < 4} {incr row} {
  set gap [microns [expr {[[[dict get $slices $row] getBBox] yMin] \
                          - [[[dict get $slices [expr {$row - 1}]] getBBox] yMax]}]]
  puts [format "floorplan: channel below row %d is %.3f um" $row $gap]
  if {$gap > 12.0} {
    error "channel below slice row $row is $gap um, over 12 um"
  }
}

# Every signal pin of the slice must lie on its east edge, which faces the
# strip. The deepest pin sets how far short of that edge the blockages stop.
set pins_east  0
set pins_other {}
set pin_depth  0
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape xMax] >= [$slice_master getWidth] - [dbu 1.0]} {
        incr pins_east
        set pin_depth [expr {max($pin_depth, [$slice_master getWidth] - [$shape xMin])}]
      } else {
        lappend pins_other [$mterm getName]
      }
    }
  }
}
puts [format "floorplan: %d slice pin shapes on the east edge, up to %.3f um deep, %d elsewhere" \
  $pins_east [microns $pin_depth] [llength $pins_other]]
if {[llength $pins_other] > 0} {
  error "slice pins off the east edge: [lrange [lsort -unique $pins_other] 0 9]"
}

# Signals cross a slice on M7 alone.
set pin_clearance [expr {[microns $pin_depth] + 0.5}]
dict for {index inst} $slices {
  set box [$inst getBBox]
  if {$index < 4} {
    set area [list [$box xMin] [$box yMin] [expr {[$box xMax] - [dbu $pin_clearance]}] [$box yMax]]
  } else {
    set area [list [expr {[$box xMin] + [dbu $pin_clearance]}] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$area
  }
}

# ----------------------------------------------------------------------------
# PLL keep-out
# ----------------------------------------------------------------------------
set keepout [list [expr {$die_width - $keepout_size}] 0 $die_width $keepout_size]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lmap value $keepout {dbu $value}]
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# Spine cells go only in the strip and the south band, so rows elsewhere,
# the channels between slices included, are cut back to the strip. Rows
# under the keep-out are cut here too, since cut_rows sees only macros.
set site_step [$site getWidth]
set band_top  [dbu [expr {$stack_bottom - $macro_halo}]]
set keepout_x [dbu [expr {[lindex $keepout 0] - $macro_halo}]]
set keepout_y [dbu [expr {$keepout_size + $macro_halo}]]
set row_x0    [expr {int(ceil([dbu [expr {$strip_left + $macro_halo}]] / double($site_step))) * $site_step}]
set row_x1    [dbu [expr {$strip_right - $macro_halo}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $band_top} {
    set x0 [$box xMin]
    set x1 [expr {[$box yMin] < $keepout_y ? $keepout_x : [$box xMax]}]
  } else {
    set x0 $row_x0
    set x1 $row_x1
  }
  if {$x0 == [$box xMin] && $x1 == [$box xMax]} {
    continue
  }
  set name   [$row getName]
  set orient [$row getOrient]
  set y      [lindex [$row getOrigin] 1]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x0 $y $orient HORIZONTAL \
    [expr {($x1 - $x0) / $site_step}] $site_step
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Top pins
# ----------------------------------------------------------------------------
# Every signal pin keeps its place of release 1.3, read from the pin table
# written from that release's abstract, so that the engine's abstract and
# pin order stay release 1.3's. Samples, the register port, clocks and scan
# lie on the south edge and the buses on the north edge.
set pin_table [file join [file dirname [info script]] .. base mix_engine.pins]
set table [open $pin_table]
set pin_places {}
set name ""
while {[gets $table line] >= 0} {
  if {[regexp {^PIN (\S+)$} $line -> name]} {
    set layer ""
  } elseif {[regexp {^  USE (\w+) ;} $line -> use] && $use ne "SIGNAL"} {
    set name ""
  } elseif {[regexp {^  LAYER (\S+) ;} $line -> layer]} {
  } elseif {$name ne "" && [regexp {^  RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    if {[dict exists $pin_places $name]} {
      error "$pin_table: $name has more than one shape"
    }
    dict set pin_places $name [list $layer $x0 $y0 $x1 $y1]
  }
}
close $table
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $pin_places $name]} {
    error "$pin_table has no place for $name"
  }
  lassign [dict get $pin_places $name] layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -placed_status
}
if {[dict size $pin_places] != [llength [get_ports *]]} {
  error "$pin_table holds [dict size $pin_places] signal pins for [llength [get_ports *]] ports"
}

# ----------------------------------------------------------------------------
# Spine fences
# ----------------------------------------------------------------------------
# Registers are fenced by what they face. A register that drives a slice pin,
# or samples the pins of one slice row through a few gates, goes beside that
# row, one that drives out_* to the north edge, and one at any other top port
# to the south band. The rest of each unit below goes to the unit's fence,
# but for its register trees and delay lines, which are left free to spread
# between their ends.
source [file join [file dirname [info script]] dataflow.tcl]

set unit_fences {
  input_port   south
  reg_bridge   south
  reset_sync   south
  frame_timer  south
  bus_adder    adder
}
set free_pattern {[./](u_tree|u_cfg_tree|u_return_tree|u_[a-z_]+_pipe)[./]}
set unit_pattern {(^|[./])u_%s[./]}
set fence_fill 0.5

# Fence of each cell: a row from 0 to 3, north, south, or mixed if several
set place {}
proc claim {inst where} {
  set name [$inst getName]
  if {[dict exists $::place $name] && [dict get $::place $name] ne $where} {
    dict set ::place $name mixed
  } else {
    dict set ::place $name $where
  }
}

# Buffers and gates on the way go with their register
dict for {index inst} $slices {
  set row [expr {$index % 4}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isClocked]} {
      set trail {}
      foreach cell [concat [driving_registers [$iterm getNet]] $trail] {
        claim $cell $row
      }
    }
  }
}

foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    set trail {}
    set rows [cone_rows $inst]
    if {[llength $rows] == 1 && $rows ne "other"} {
      foreach cell [concat $inst $trail] {
        claim $cell $rows
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match scan_* $name]} {
    continue
  }
  set where [expr {[string match out_* $name] ? "north" : "south"}]
  set trail {}
  if {[$bterm getIoType] eq "OUTPUT"} {
    set registers [driving_registers [$bterm getNet]]
  } else {
    set registers [loading_registers [$bterm getNet]]
  }
  foreach cell [concat $registers $trail] {
    claim $cell $where
  }
}

# Members of each fence
set members {}
dict for {name where} $place {
  if {$where ne "mixed"} {
    dict lappend members $where [$block findInst $name]
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $place [$inst getName]] || [[$inst getMaster] isBlock] \
      || [regexp $free_pattern [$inst getName]]} {
    continue
  }
  dict for {unit fence} $unit_fences {
    if {[regexp [format $unit_pattern $unit] [$inst getName]]} {
      dict lappend members $fence $inst
      break
    }
  }
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}
proc members_of {fence} {
  expr {[dict exists $::members $fence] ? [dict get $::members $fence] : {}}
}

# ----------------------------------------------------------------------------
# Fence boxes, in microns
# ----------------------------------------------------------------------------
# Each row's registers take a column along both slice edges, sized to be
# about half full, which leaves the middle of the strip to the free logic.
set strip_x0 [expr {$strip_left + $macro_halo}]
set strip_x1 [expr {$strip_right - $macro_halo}]
set strip_width [expr {$strip_x1 - $strip_x0}]

set adder_middle [expr {($stack_bottom + $stack_top) / 2}]
set adder_height [expr {max(40.0, [cell_area [members_of adder]] / $fence_fill / $strip_width)}]
set adder_y0     [expr {$adder_middle - $adder_height / 2}]
set adder_y1     [expr {$adder_middle + $adder_height / 2}]
set north_height [expr {max(10.0, [cell_area [members_of north]] / $fence_fill / $strip_width)}]
set north_y0     [expr {$die_height - $north_height}]

set boxes {}
dict set boxes south [list [list 0 0 [expr {[lindex $keepout 0] - $macro_halo}] \
                                     [expr {$stack_bottom - $macro_halo}]]]
dict set boxes adder [list [list $strip_x0 $adder_y0 $strip_x1 $adder_y1]]
dict set boxes north [list [list $strip_x0 $north_y0 $strip_x1 $die_height]]
for {set row 0} {$row < 4} {incr row} {
  set box [[dict get $slices $row] getBBox]
  set y0  [microns [$box yMin]]
  set y1  [microns [$box yMax]]
  if {$y0 < $adder_y1 && $y1 > $adder_y1} {
    set y0 $adder_y1
  }
  if {$y1 > $adder_y0 && $y0 < $adder_y0} {
    set y1 $adder_y0
  }
  set y1 [expr {min($y1, $north_y0)}]
  set width [expr {max(4.0, [cell_area [members_of $row]] / $fence_fill / (2 * ($y1 - $y0)))}]
  dict set boxes $row [list [list $strip_x0 $y0 [expr {$strip_x0 + $width}] $y1] \
                            [list [expr {$strip_x1 - $width}] $y0 $strip_x1 $y1]]
}

# The placers keep all other cells out of a region, so each is a fence.
dict for {name box_list} $boxes {
  set region [odb::dbRegion_create $block spine_$name]
  $region setRegionType EXCLUSIVE
  foreach box $box_list {
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  }
  set cells [members_of $name]
  foreach inst $cells {
    $region addInst $inst
  }
  puts [format "fence %-6s %5d cells %8.1f um2   %s" $name [llength $cells] [cell_area $cells] \
    [join [lmap box $box_list {format "(%.1f %.1f %.1f %.1f)" {*}$box}]]]
}
puts "fences: [llength [lsearch -all [dict values $place] mixed]] registers face several places"

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
