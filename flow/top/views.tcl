# ----------------------------------------------------------------------------
# views.tcl : engine abstract and one corner's timing view
# ----------------------------------------------------------------------------
set view $::env(VIEW)

if {$view eq "LEF"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  set lef $::env(VIEWS_DIR)/mix_engine.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The PLL keep-out is free on every layer that the floorplan blocked
  # there, so the abstract leaves it open for the PLL. The keep-out is the
  # obstruction in the die's south-east corner.
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set keepout ""
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin] && [$box getTechLayer] ne "NULL"} {
      set keepout [list [$box xMin] [$box yMax]]
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {$keepout eq ""} {
    error "no obstruction in the die's south-east corner"
  }
  set layers [lsort -unique $layers]
  lassign $keepout keep_x keep_y
  set full  [format "RECT  %g %g %g %g ;" 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set open  [format "RECT  %g %g %g %g ;\n     RECT  %g %g %g %g ;" \
    0 0 [expr {double($keep_x) / $dbu}] [expr {double([$die yMax]) / $dbu}] \
    [expr {double($keep_x) / $dbu}] [expr {double($keep_y) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set handle [open $lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set layer ""
  set cut 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      lappend out $line
      continue
    }
    if {$layer in $layers && [string trim $line] eq $full} {
      lappend out "     $open"
      incr cut
      continue
    }
    lappend out $line
  }
  if {$cut != [llength $layers]} {
    error "keep-out opened on $cut layers of [llength $layers]"
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  puts "views: PLL keep-out opened on $layers"
  exit
}

# Cells and slices of this corner alone
foreach lib [concat $::env(LIB_FILES_$view) $::env(SLICE_TIMING_$view)] {
  read_liberty $lib
}
read_db   $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. common flow_checks.tcl]
read_flow_sdc $::env(FLOW_SDC)
foreach line [split $::flow_sdc_log "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    error "views constraints: $line"
  }
}

report_checks -path_delay min_max -format end -group_path_count 3
write_timing_model -library_name mix_engine_$view -cell_name mix_engine \
  $::env(VIEWS_DIR)/mix_engine_$view.lib
