# ----------------------------------------------------------------------------
# parasitics.tcl : one extraction corner of a routed level
# ----------------------------------------------------------------------------
read_db $::env(RESULTS_DIR)/6_final.odb

# The kit's rules hold a single model, which every corner takes
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
