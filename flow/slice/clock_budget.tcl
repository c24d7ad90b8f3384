# ----------------------------------------------------------------------------
# clock_budget.tcl : slice clock budget at the port registers
# ----------------------------------------------------------------------------

# Mean clock arrival at the port registers from an ideal edge at the clk
# pin, in ps, on extracted wires, and the band that the routed slice must
# keep. The top aims its spine registers at these figures, which the
# timing views carry.
set slice_clock_budget    {ss 280.0 ff 156.0}
set slice_clock_tolerance 5.0

# Root pads, and sizes of the tree's root buffer, whose steps are finer
set budget_pad_cells  {BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set budget_root_cells {BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx12_ASAP7_75t_R
                       BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R}

# Registers that take data from an input port, the scan inputs included,
# or launch it to an output port. The clock and the scan enables reach every
# register and are left out.
proc port_registers {} {
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni {clk scan_en scan_mode}} {
      lappend inputs $port
    }
  }
  set found {}
  foreach cell [concat [get_fanout -from $inputs -only_cells -flat] \
                       [get_fanin -to [all_outputs] -only_cells -flat]] {
    if {[get_full_name $cell] eq ""} {
      continue
    }
    set ref [get_property $cell ref_name]
    if {[string match SDF* $ref] || [string match DFF* $ref]} {
      dict set found [get_full_name $cell] 1
    }
  }
  if {[dict size $found] == 0} {
    error "no port register found"
  }
  dict keys $found
}

# Midway between the early and late rising arrival at a register's clock
# pin, in the session's only scene where none is named
proc clock_pin_arrival {register scene} {
  set scene_option [expr {$scene eq "" ? {} : [list -scene $scene]}]
  with_output_to_variable text {report_arrival {*}$scene_option -digits 3 [get_pins $register/CLK]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $register/CLK in $scene"
  }
  expr {($early + $late) / 2}
}

# Mean, earliest and latest arrival over the port registers
proc port_clock_arrival {registers scene} {
  set arrivals [lmap register $registers { clock_pin_arrival $register $scene }]
  list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
       [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# Distance from the budget in tolerances, over both corners, where offsets
# holds each corner's expected fall from these wires to extracted ones
proc budget_distance {registers offsets} {
  set worst 0.0
  set text {}
  dict for {scene budget} $::slice_clock_budget {
    lassign [port_clock_arrival $registers $scene] mean
    set expected [expr {$mean - [dict get $offsets $scene]}]
    set worst [expr {max($worst, abs($expected - $budget) / $::slice_clock_tolerance)}]
    append text [format " %s %.1f (%.1f on extracted wires, budget %.1f)" $scene $mean $expected $budget]
  }
  list $worst $text
}

# One pad by its name. remove_buffers with an empty list would take out
# every buffer of the design, so the name must match exactly one cell.
proc remove_pad {name} {
  set cells [get_cells -quiet $name]
  if {[llength $cells] != 1} {
    error "no single pad named $name"
  }
  remove_buffers $cells
}

proc insert_pad {cell stage location} {
  set pad [insert_buffer -net clk -buffer_cell $cell -buffer_name clk_budget_pad_$stage \
             -net_name clk_budget_$stage -location $location]
  $pad getName
}

# Pads go in between the clk pin and the root of the tree until the port
# registers' mean arrival comes nearest the budget at both corners. The
# tree is built early of the budget, so pads only ever add delay.
proc hold_clock_budget {stage offsets estimate} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set registers [port_registers]

  # Pads sit at the root buffer, so that each adds its own delay and no wire
  set loads [[$block findNet clk] getITerms]
  if {[llength $loads] != 1} {
    error "the clk pin drives [llength $loads] pins where the tree's root alone was expected"
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

  lassign [budget_distance $registers $offsets] distance text
  puts "clock budget, $stage, before:$text"

  # Pads of an earlier stage come out again while that brings the mean
  # nearer the budget
  set earlier [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match clk_budget_pad_* [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  while {$distance > 0.5 && [llength $earlier]} {
    set pad [lindex $earlier end]
    set cell [get_property [get_cells $pad] ref_name]
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $pad/Y]] -filter "direction == input"]
    remove_pad $pad
    estimate_parasitics {*}$estimate
    lassign [budget_distance $registers $offsets] trial trial_text
    if {$trial >= $distance} {
      insert_buffer -load_pins $loads -buffer_cell $cell -buffer_name $pad -net_name ${pad}_net -location $location
      estimate_parasitics {*}$estimate
      break
    }
    set distance $trial
    set text $trial_text
    set earlier [lrange $earlier 0 end-1]
    puts "clock budget, $stage, $pad taken out:$text"
  }

  set pads 0
  while {$distance > 0.5 && $pads < 8} {
    set best {}
    foreach cell $::budget_pad_cells {
      set name [insert_pad $cell $stage $location]
      estimate_parasitics {*}$estimate
      lassign [budget_distance $registers $offsets] trial trial_text
      puts "clock budget, $stage, trial $cell:$trial_text"
      remove_pad $name
      if {$best eq "" || $trial < [lindex $best 0]} {
        set best [list $trial $cell]
      }
    }
    estimate_parasitics {*}$estimate
    if {[lindex $best 0] >= $distance} {
      break
    }
    insert_pad [lindex $best 1] $stage $location
    estimate_parasitics {*}$estimate
    lassign [budget_distance $registers $offsets] distance text
    puts "clock budget, $stage, pad [lindex $best 1]:$text"
    incr pads
  }

  # The root buffer's size sets the last 10 ps or so
  # The root is the first buffer on from the clk pin that is no pad. A
  # net's pins include its driver's output, which is passed over.
  set net  [$block findNet clk]
  set root {}
  for {set hop 0} {$hop < 16 && $root eq ""} {incr hop} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        break
      }
    }
    if {[string match clk_budget_pad_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
    } else {
      set root $inst
    }
  }
  if {$root eq ""} {
    error "no root buffer found behind the clk pin"
  }
  set best [list $distance [[$root getMaster] getName]]
  foreach cell $::budget_root_cells {
    $root swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics {*}$estimate
    lassign [budget_distance $registers $offsets] trial trial_text
    puts "clock budget, $stage, root $cell:$trial_text"
    if {$trial < [lindex $best 0]} {
      set best [list $trial $cell]
    }
  }
  $root swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  estimate_parasitics {*}$estimate
  lassign [budget_distance $registers $offsets] distance text
  puts "clock budget, $stage, root [$root getName] as [lindex $best 1]:$text"

  puts [format "clock budget, %s: %d pads, %d port registers, %.2f tolerances off" \
    $stage $pads [llength $registers] $distance]
  return $pads
}
