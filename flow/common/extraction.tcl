# ----------------------------------------------------------------------------
# extraction.tcl : parasitics extracted as sign-off extracts them
# ----------------------------------------------------------------------------

# The router's own extraction put the top's reg_clk tree 27 ps earlier than
# sign-off's did, and hold that the ECO had repaired to 9 ps read 2 to 5 ps
# at sign-off. The repair stages therefore take their parasitics from
# OpenROAD's extractor on a DEF of the layout, with the kit's rules and the
# platform's resistance per via, which the technology LEF leaves out.
proc read_extracted_parasitics {name} {
  set folder $::env(RESULTS_DIR)/extraction
  file mkdir $folder
  write_def $folder/$name.def

  set script [open $folder/$name.tcl w]
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    puts $script "read_lef $lef"
  }
  puts $script "read_def $folder/$name.def"
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    puts $script "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
  }
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
  puts $script "write_spef $folder/$name.spef"
  close $script

  set extractor [auto_execok openroad]
  if {$extractor eq ""} {
    error "OpenROAD is not on the path"
  }
  file delete $folder/$name.spef
  exec {*}$extractor -no_splash -no_init -threads 4 -exit $folder/$name.tcl > $folder/$name.log 2>@1
  if {![file exists $folder/$name.spef]} {
    error "extraction wrote no parasitics, see $folder/$name.log"
  }
  read_spef $folder/$name.spef
  return $folder/$name.spef
}
