# ----------------------------------------------------------------------------
# abstract.tcl : trial slice abstract for the top's floorplan
# ----------------------------------------------------------------------------
read_db $::env(RESULTS_DIR)/4_place.odb

write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/mix_slice.lef
