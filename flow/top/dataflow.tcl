# ----------------------------------------------------------------------------
# dataflow.tcl : registers on either side of a net
# ----------------------------------------------------------------------------
set passing {}
foreach cell [get_lib_cells *] {
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    dict set passing [get_property $cell name] 1
  }
}

proc passes {inst} {
  dict exists $::passing [[$inst getMaster] getName]
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master isSequential]}
}

# The walks below leave the cells that they pass through in trail.
set trail {}

# Registers that drive a net, looking back through buffers and inverters
proc driving_registers {net} {
  set found {}
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[passes $inst]} {
      lappend ::trail $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[driving_registers [$input getNet]]
        }
      }
    }
  }
  return $found
}

# Registers that a net reaches, looking on through buffers and inverters
proc loading_registers {net} {
  set found {}
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[passes $inst]} {
      lappend ::trail $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[loading_registers [$output getNet]]
        }
      }
    }
  }
  return $found
}

# Slice rows that a register's data cone reads, looking back through at most
# a few gates; "other" stands for any port, register or deeper logic
proc cone_rows {inst {depth 0}} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return other
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$master isBlock]} {
        regexp {(\d+)$} [$source getName] -> index
        lappend found [expr {$index % 4}]
      } elseif {[$master isSequential] || $depth >= 3} {
        return other
      } elseif {[llength [$source getITerms]] > 0} {
        lappend ::trail $source
        set deeper [cone_rows $source [expr {$depth + 1}]]
        if {"other" in $deeper} {
          return other
        }
        lappend found {*}$deeper
      }
    }
  }
  return [lsort -unique $found]
}

# Registers that a net reaches through at most a few gates
proc sampling_registers {net {depth 0}} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {![[$inst getMaster] isBlock] && $depth < 3} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[sampling_registers [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}
