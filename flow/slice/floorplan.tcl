# ----------------------------------------------------------------------------
# floorplan.tcl : slice die, rows, pins, macros and taps
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_twin.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Die size
# ============================================================================

set macro_area 0.0
set cell_area  0.0
set scan_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set scan_area [expr {$scan_area + [$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu) - $area}]
  }
}

# The core is sized for the routed slice, counting cells, taps and macros.
# Cells grew by 1.10 from the scan netlist to the routed layout (repair,
# hold buffers, clock tree), and taps take about 0.5%. The width is rounded
# up, so the routed slice lands just under the target. The height holds two
# rows of 84 um macros and a 4.8 um strip between them.
set target_utilization 0.52
set routed_growth      1.10
set tap_share          0.005
set core_margin        1.08
set core_height        172.80
set width_step         0.432
set least_logic_width  30.0

# Macro slots of the plan, with the logic east of the widest row
set plan {}
set macro_band 0.0
set plan_file [open [file join [file dirname [info script]] macro_plan.txt]]
while {[gets $plan_file line] >= 0} {
  if {![regexp {^\s*(#|$)} $line]} {
    set slot [regexp -all -inline {\S+} $line]
    lappend plan $slot
    set master [$db findMaster [lindex $slot 2]]
    set right  [expr {[lindex $slot 3] + [$master getWidth] / double($dbu)}]
    set macro_band [expr {max($macro_band, $right)}]
  }
}
close $plan_file

set routed_cells [expr {$routed_growth * ($cell_area + $scan_area)}]
set core_width [expr {($macro_area + $routed_cells) / ($target_utilization - $tap_share) / $core_height}]
if {$core_width < $macro_band + $least_logic_width} {
  set core_width [expr {$macro_band + $least_logic_width}]
}
set core_width  [expr {ceil($core_width / $width_step) * $width_step}]

# The outline is frozen at release 1.3's, whose abstract and pin places the
# top keeps. The derived width is still printed, so that growth shows.
set frozen_core_width 191.376
puts [format "Core width, derived %7.3f um, frozen %7.3f um" $core_width $frozen_core_width]
set core_width $frozen_core_width
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set core_left   $core_margin
set core_bottom $core_margin

puts [format "Netlist cells      %10.1f um2" $cell_area]
puts [format "Scan swap          %10.1f um2" $scan_area]
puts [format "Macros             %10.1f um2" $macro_area]
puts [format "Routed cells, est. %10.1f um2" $routed_cells]
puts [format "Die                %7.2f x %.2f um" $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ============================================================================
# Pins
# ============================================================================

# The slice is drawn for the west column, so every pin is on the east edge,
# on M4. From south to north the order follows the data flow:
#
#   smp_valid, smp_input, smp_time, smp_sample, smp_full   servo and intake
#   cfg_valid, cfg_write, cfg_addr, cfg_wdata              register requests
#   scan_en, scan_mode, frame_start, rst_n, clk            mid-height
#   cfg_ack, cfg_rdata                                     register replies
#   psum_valid, psum_data                                  crosspoint
#
# Of the n chains, the pair scan_in[k] and scan_out[k] is slotted in at
# (k + 0.5) / n of the edge, spreading the chains over the slice. The east
# column uses the same abstract turned MY, which keeps this order.

proc port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  for {set index 0} {[$block findBTerm "$name\[$index\]"] ne "NULL"} {incr index} {
    lappend bits "$name\[$index\]"
  }
  return $bits
}

set pin_order {}
foreach port {
  smp_valid smp_input smp_time smp_sample smp_full
  cfg_valid cfg_write cfg_addr cfg_wdata
  scan_en scan_mode frame_start rst_n clk
  cfg_ack cfg_rdata
  psum_valid psum_data
} {
  lappend pin_order {*}[port_bits $port]
}

set scan_in  [port_bits scan_in]
set scan_out [port_bits scan_out]
set chains   [llength $scan_in]
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
  set slot [expr {int(($chain + 0.5) * [llength $pin_order] / $chains)}]
  set pin_order [linsert $pin_order $slot [lindex $scan_in $chain] [lindex $scan_out $chain]]
}

set placed_ports [llength $pin_order]
set all_ports    [llength [$block getBTerms]]
if {$placed_ports != $all_ports} {
  error "pin order names $placed_ports of the slice's $all_ports ports"
}

set pin_bottom [expr {$core_bottom + 2.0}]
set pin_pitch  [expr {($core_height - 4.0) / $placed_ports}]
set index 0
foreach pin $pin_order {
  set y [expr {$pin_bottom + ($index + 0.5) * $pin_pitch}]
  place_pin -pin_name $pin -layer M4 -location [list $die_width $y] -force_to_die_boundary
  incr index
}

# ============================================================================
# Macros
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set placed {}

foreach slot $plan {
  lassign $slot name pattern master_name x y orient
  set matches {}
  foreach inst $macros {
    set plain_name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master_name && [regexp -- $pattern $plain_name]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "macro slot $name ($master_name, $pattern) matches [llength $matches] instances"
  }
  set inst [lindex $matches 0]
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list [expr {$core_left + $x}] [expr {$core_bottom + $y}]]
  lappend placed [$inst getName]
  puts [format "%-12s %-40s %s" $name [$inst getName] $orient]
}

foreach inst $macros {
  if {[lsearch -exact $placed [$inst getName]] < 0} {
    error "macro [$inst getName] has no slot in the plan"
  }
}

# ============================================================================
# Rows and taps
# ============================================================================

# Rows keep 1.08 um from the pin edges for pin access and 0.54 um from the
# ends of the macros. The hold buffers go in the rows in front of the pins,
# so the halos stay this small.
set tap_cell TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.08 -halo_width_y 0.54

# Every site must lie within 30 um of a tap in its own row, in the short
# rows of the channels too. The endcaps count as taps.
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set tap_reach 0
foreach row [$block getRows] {
  set box   [$row getBBox]
  set edges [list [$box xMin]]
  foreach x [lsort -integer [expr {[dict exists $tapped [$box yMin]] ? [dict get $tapped [$box yMin]] : {}}]] {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      lappend edges $x $x
    }
  }
  lappend edges [$box xMax]
  if {[llength $edges] == 2} {
    error "row [$row getName] has no tap"
  }
  set gaps [lmap {from to} $edges { expr {$to - $from} }]
  set reach [expr {max([lindex $gaps 0], [lindex $gaps end], [tcl::mathfunc::max {*}$gaps] / 2)}]
  set tap_reach [expr {max($tap_reach, $reach)}]
}
puts [format "Farthest site from a tap: %.1f um" [expr {$tap_reach / double($dbu)}]]
if {$tap_reach > 30 * $dbu} {
  error "a row site lies over 30 um from a tap"
}

# Hold buffer room
# Each macro input may need about five buffers, in the rows of a 5.4 um
# strip in front of its pin edge. The strips of two history banks facing
# each other across the channel do not overlap.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set buffer_area   [expr {[$buffer_master getWidth] * [$buffer_master getHeight]}]
set strip         [expr {round(5.4 * $dbu)}]
foreach inst $macros {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ne "clk"} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set left  [expr {[$box xMin] - $strip}]
    set right [$box xMin]
  } else {
    set left  [$box xMax]
    set right [expr {[$box xMax] + $strip}]
  }
  set room 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set width  [expr {min($right, [$row_box xMax]) - max($left, [$row_box xMin])}]
    set height [expr {min([$box yMax], [$row_box yMax]) - max([$box yMin], [$row_box yMin])}]
    if {$width > 0 && $height > 0} {
      set room [expr {$room + double($width) * $height}]
    }
  }
  set need [expr {5.0 * $inputs * $buffer_area}]
  puts [format "Hold buffer room  %-40s %4d inputs %7.1f um2 for %6.1f um2" \
    [$inst getName] $inputs [expr {$room / $dbu / $dbu}] [expr {$need / $dbu / $dbu}]]
  if {$room < $need} {
    error "too little room for hold buffers in front of [$inst getName]"
  }
}

# ============================================================================
# Results
# ============================================================================

set core      [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set tap_area  0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set master   [$inst getMaster]
    set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "Core               %10.1f um2" $core_area]
puts [format "Taps               %10.1f um2" $tap_area]
puts [format "Utilization, netlist  %5.1f %%" [expr {100 * ($macro_area + $tap_area + $cell_area) / $core_area}]]
puts [format "Utilization, routed   %5.1f %% (estimate)" [expr {100 * ($macro_area + $tap_area + $routed_cells) / $core_area}]]

write_db  $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
