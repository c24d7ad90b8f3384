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

# Cells and memories of this corner alone, and both levels' netlists and
# parasitics. The slices are read flat rather than through their own views,
# which left the arcs of the inputs into them up to 14.5 ps optimistic
# (run hand-4).
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib $::env(LIB_FILES_$view) {
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(ENGINE_NETLIST)
link_design -hier mix_engine
read_spef $::env(SPEF_FILE)
foreach slice [get_cells u_slice_*] {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF_FILE)
}

# The mode's constraints without the driving cell, which the view would
# otherwise count into every arc
set mode $::env(VIEW_MODE)
set handle [open $::env(FLOW_SDC)]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $handle] {}]
close $handle
set view_sdc $::env(VIEWS_DIR)/mix_engine_${mode}_$view.sdc
set handle [open $view_sdc w]
puts -nonewline $handle $constraints
close $handle

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. common flow_checks.tcl]
read_flow_sdc $view_sdc
file delete $view_sdc
foreach line [split $::flow_sdc_log "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    error "views constraints: $line"
  }
}

report_checks -path_delay min_max -format end -group_path_count 3
write_timing_model -library_name mix_engine_${mode}_$view -cell_name mix_engine \
  $::env(VIEWS_DIR)/mix_engine_${mode}_$view.lib
