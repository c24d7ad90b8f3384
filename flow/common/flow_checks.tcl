# ----------------------------------------------------------------------------
# flow_checks.tcl : stop on unconstrained or illegal placed designs
# ----------------------------------------------------------------------------
# Sourced at the end of a placement stage with the SDC read through
# read_flow_sdc, so that its messages can be judged here.

proc read_flow_sdc {file} {
  tee -variable ::flow_sdc_log [list read_sdc $file]
}

proc flow_checks {} {
  set block [ord::get_db_block]
  set misses {}

  # Constraints that match nothing
  foreach line [split $::flow_sdc_log "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
      lappend misses "sdc: $line"
    }
  }

  # Unconstrained endpoints and unclocked registers, pin by pin. A spare
  # flip-flop's clock is on its group's tie net, and only that passes.
  tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock}
  set heading ""
  set listed  {}
  foreach line [split $setup_log "\n"] {
    if {[regexp -nocase {unconstrained|no clock|unclocked} $line]} {
      set heading $line
      dict set listed $heading 0
      continue
    }
    set pin [string trim $line]
    if {$heading eq "" || $pin eq ""} {
      continue
    }
    dict incr listed $heading
    if {[regexp -nocase {unclocked} $heading] && [regexp {^spare_(\d+)_flop_\d+/CLK$} $pin -> group]
        && [get_full_name [get_nets -of_objects [get_pins $pin]]] eq "spare_${group}_low"} {
      continue
    }
    lappend misses "timing: $heading $pin"
  }
  dict for {heading count} $listed {
    if {![regexp {There (?:is|are) (\d+) } $heading -> stated] || $stated != $count} {
      lappend misses "timing: $heading, with $count pins listed"
    }
  }

  # Macros inside the core, fixed and apart
  set core   [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend misses "macro: [$inst getName] lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend misses "macro: [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend misses "macro: [$inst getName] overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }

  # Every supply pin on a supply net
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
        lappend misses "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }

  foreach miss $misses {
    puts "FLOW-CHECK $miss"
  }
  if {[llength $misses] > 0} {
    error "[llength $misses] flow check misses"
  }
  puts "FLOW-CHECK passed: constraints, endpoints, macros and supplies"
}
