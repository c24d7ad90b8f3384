# ----------------------------------------------------------------------------
# views.tcl : slice abstract and one corner's timing view
# ----------------------------------------------------------------------------
set view $::env(VIEW)

if {$view eq "LEF"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/mix_slice.lef
  exit
}

foreach lib $::env(LIB_FILES_$view) {
  read_liberty $lib
}
read_db   $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The views' constraints carry no driver, which write_timing_model would
# count into every arc, and leave both test inputs free
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

report_checks -path_delay min_max -format end -group_path_count 3
write_timing_model -library_name mix_slice_$view -cell_name mix_slice \
  $::env(VIEWS_DIR)/mix_slice_$view.lib
