# ----------------------------------------------------------------------------
# views.tcl : engine abstract and one corner's timing view
# ----------------------------------------------------------------------------
set view $::env(VIEW)

if {$view eq "LEF"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/mix_engine.lef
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
