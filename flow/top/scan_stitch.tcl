# ----------------------------------------------------------------------------
# scan_stitch.tcl : spine scan swap, chains by location, scan_en tree
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] scenes.tcl]

read_scenes
read_db $::env(RESULTS_DIR)/3_place.odb
read_constraints
set_wire_values
set_dont_use $top_dont_use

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

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst  [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# ============================================================================
# Scan swap
# ============================================================================

# DFFHQNxN and SDFHxN both drive QN as the complement of D (of SI in shift),
# so the swap keeps the polarity of every register. The twin is made anew
# under the same name and place, because swapMaster refuses a master with
# more pins.
set scan_enable [port_net scan_en]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} $master -> drive suffix]} {
    lappend flops $inst SDFH${drive}_$suffix
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    error "[$inst getName] ($master) has no scan twin"
  }
}

set swapped {}
foreach {inst twin} $flops {
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} {
    error "scan twin $twin of [$inst getName] is not in the libraries"
  }
  set name   [$inst getName]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin_master $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  $inst setOrient $orient
  $inst setOrigin {*}$origin
  $inst setPlacementStatus PLACED
  lappend swapped $inst
}
global_connect
puts "Flip-flops swapped: [llength $swapped]"

# The fences have placed the spine. They come down now, so that the buffers
# of this and later stages can sit beside their loads in the south band.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ============================================================================
# Chains
# ============================================================================

# The spine's chains are the scan ports that the slices leave free
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend chain_ports $index
    }
  }
}
set chain_ports [lsort -integer $chain_ports]
set chains      [llength $chain_ports]
set chain_limit 300

# Flip-flops by the clock port behind them
set domains {}
foreach inst $swapped {
  lassign [center $inst] x y
  dict lappend domains [clock_port [$inst findITerm CLK]] [list $x $y $inst]
}
if {[dict exists $domains ""]} {
  error "[llength [dict get $domains {}]] flip-flops have no clock port"
}
set hosts  [dict get $domains clk]
set guests {}
dict for {clock members} $domains {
  if {$clock ne "clk"} {
    lappend guests {*}$members
  }
}
set flop_count [llength $swapped]
if {$flop_count > $chains * $chain_limit} {
  error "$flop_count flip-flops do not fit $chains chains of $chain_limit"
}

# A group of flip-flops is cut along its longer side into two halves, and
# the chain runs out along one half and back along the other, so that it
# starts and ends on the same side.
proc snake {group} {
  set xs [lmap flop $group { lindex $flop 0 }]
  set ys [lmap flop $group { lindex $flop 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set along  [expr {$width >= $height ? 0 : 1}]
  set across [expr {1 - $along}]
  set sorted [lsort -integer -index $across $group]
  set half   [expr {[llength $sorted] / 2}]
  set out    [lsort -integer -index $along [lrange $sorted 0 [expr {$half - 1}]]]
  set back   [lsort -integer -decreasing -index $along [lrange $sorted $half end]]
  lmap flop [concat $out $back] { lindex $flop 2 }
}

set first_stage {sync[^.]*\.stage1}
proc first_stage {inst} {
  regexp $::first_stage [string map {\\ {}} [$inst getName]]
}

# A flip-flop clocked through a clock gate, whose leaves the tree brings
# later than the others
proc behind_gate {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}
}

# No chain passes between the clocks. The reg_clk flip-flops form the chain
# of the register port's scan ports alone, and the clk flip-flops fill the
# other chains in bands by height.
set register_port 256
if {[lindex $chain_ports 0] != $register_port} {
  error "the spine's first free chain is [lindex $chain_ports 0], not $register_port"
}
if {[dict size $domains] > 2 || ([dict size $domains] == 2 && ![dict exists $domains reg_clk])} {
  error "flip-flops on clocks [dict keys $domains], where only clk and reg_clk are planned"
}
if {[llength $guests] > $chain_limit} {
  error "[llength $guests] reg_clk flip-flops do not fit one chain of $chain_limit"
}
set hosts   [lsort -integer -index 1 [lsort -integer -index 0 $hosts]]
set bands   [expr {$chains - 1}]
if {[llength $hosts] > $bands * $chain_limit} {
  error "[llength $hosts] clk flip-flops do not fit $bands chains of $chain_limit"
}
set longest 0
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain == 0} {
    set order [snake $guests]
  } else {
    set from  [expr {($chain - 1) * [llength $hosts] / $bands}]
    set to    [expr {$chain * [llength $hosts] / $bands - 1}]
    set order [snake [lrange $hosts $from $to]]
  }

  # A chain must not end on a synchronizer's first stage, which would take
  # an unsynchronized capture to the port, so the last other flip-flop
  # moves to the end
  for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
    if {![first_stage [lindex $order $last]]} {
      break
    }
  }
  if {$last != [llength $order] - 1} {
    set tail  [lindex $order $last]
    set order [lreplace $order $last $last]
    lappend order $tail
  }
  if {[first_stage [lindex $order end]]} {
    error "chain $chain can only end on a synchronizer's first stage"
  }

  # Both ends of a chain are port registers in the mode shift, which
  # sign-off holds near the mean clock arrival, and a peak meter gate's
  # leaves came 44.6 ps after it at SS (run clean-13). An end behind a gate
  # takes the nearest flip-flop on the free clock instead.
  for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
    set inst [lindex $order $last]
    if {![behind_gate $inst] && ![first_stage $inst]} {
      break
    }
  }
  if {$last != [llength $order] - 1} {
    set tail  [lindex $order $last]
    set order [lreplace $order $last $last]
    lappend order $tail
  }
  for {set first 0} {$first < [llength $order] - 1} {incr first} {
    if {![behind_gate [lindex $order $first]]} {
      break
    }
  }
  if {$first != 0} {
    set head  [lindex $order $first]
    set order [linsert [lreplace $order $first $first] 0 $head]
  }

  set index [lindex $chain_ports $chain]
  set net   [port_net "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }

  # The output's buffer was fed by a tie cell until now
  set out_net [port_net "scan_out\[$index\]"]
  set driver  [$out_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$index\] is not driven by a buffer"
  }
  set input [[$driver getInst] findITerm A]
  set tie   [$input getNet]
  $input disconnect
  $input connect $net
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
  }

  puts [format "chain %2d on port %3d: %4d flip-flops on %s" $chain $index [llength $order] \
    [expr {$chain == 0 ? "reg_clk" : "clk"}]]
  set longest [expr {max($longest, [llength $order])}]
}
puts "Chains: $chains, longest $longest"

# ============================================================================
# scan_en tree
# ============================================================================

# Leaf buffers for up to 24 enable pins, then levels of up to 12 buffers,
# up to the port. The slices' own scan_en pins are leaves too. No buffer
# shares its net's name, which SPEF readers would take for a pin of the
# buffer.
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

set points {}
foreach iterm [$scan_enable getITerms] {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [center [$iterm getInst]] x y
  }
  lappend points [list $x $y $iterm]
}

set tree_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set level 0
set limit 24
while {1} {
  set groups [split_by_place $points $limit]
  if {[llength $groups] == 1 && $level > 0} {
    break
  }
  set next  {}
  set index 0
  foreach group $groups {
    set inst [odb::dbInst_create $block $tree_buffer "scan_en_buffer_${level}_$index"]
    set net  [odb::dbNet_create $block "scan_en_${level}_$index"]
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

buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Repair at placement buffered the scan inputs of the slices beside the
# slices, up to 130 um from their pins, and buffer_ports then leaves them,
# since they already drive a buffer. The port's net carries that whole
# wire, which the engine's view lumps onto its pin, so the view's drive
# delay came out 17 ps long and its hold arcs optimistic. Every input whose
# nearest load is more than 10 um from its pin gets a buffer at the pin.
set port_buffers 0
set reach [expr {10 * $dbu}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk reg_clk} || $net eq "NULL"
      || [llength [$net getITerms]] == 0} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    error "[$bterm getName] has no pin shape"
  }
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] placed load_x load_y
    if {!$placed} {
      lassign [center [$iterm getInst]] load_x load_y
    }
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest <= $reach} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name port_buffer_$port_buffers \
    -net_name port_buffered_$port_buffers -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr port_buffers
}
puts "Inputs buffered at their pins: $port_buffers"

# scan_en and scan_mode are held by case analysis in both modes, which
# repair would otherwise leave unbuffered
estimate_parasitics -placement
repair_design -case_ports

# Spare cells, after the chains, so that no spare flip-flop joins one, and
# after the port buffers, so that the groups follow the logic where it
# stays
source [file join [file dirname [info script]] .. common spares.tcl]
add_spares 60 5 {u_spine.u_reg_bridge. u_spine.u_bus_adder. u_spine.u_peak_meter. u_spine.u_frame_timer. u_spine.u_input_port.}
global_connect

detailed_placement
optimize_mirroring
check_placement

report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db  $::env(RESULTS_DIR)/4_stitch.odb
write_def $::env(RESULTS_DIR)/4_stitch.def
