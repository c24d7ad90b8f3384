# ----------------------------------------------------------------------------
# route.tcl : engine global and detailed routing up to M7, fill
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] .. common extraction.tcl]

read_scenes
read_db $::env(RESULTS_DIR)/5_cts.odb
set ::clock_tree_built 1
read_constraints
set_wire_values
set_dont_use $top_dont_use

# Hold repair alone may take the library's delay cells, each of which gives
# the hold of three or four buffers. Other repairs would use them as weak
# buffers on long wires.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
source [file join [file dirname [info script]] dataflow.tcl]
source [file join [file dirname [info script]] lead.tcl]

# M1 to M6 are blocked over the slices from the floorplan, so only M7 crosses
# them. M8 and M9 carry the supply grid alone.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.2

# ============================================================================
# Global route
# ============================================================================

global_route -congestion_report_file $::env(REPORTS_DIR)/6_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The clock roots are matched again and setup repaired on the routes'
# parasitics, then the changed nets are routed again. Hold waits for the
# extracted wires below, so hold buffers that the setup repair adds are
# taken out.
global_route -start_incremental
match_clock_roots -global_routing
read_constraints
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 20
remove_hold_padding
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# ASAP7's technology LEF states no antenna rules and the kit has no diode
# cell, so bridges alone serve
repair_antennas -jumper_only

# ============================================================================
# Fill
# ============================================================================

# Fill goes in ahead of the router, so that decap cells never sit against
# finished wires. Each threshold flavour gets fill of its own implant.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
                  DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_*
                  FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# ============================================================================
# Hold on the extracted wires
# ============================================================================

# Hold is repaired here alone, and only the touched nets are routed again.
# The estimates put the clk tree some 70 ps later at SS than extraction
# does, and its branches apart by up to 20 ps, so hold repaired on them
# missed the crossings with reg_clk in shift and over-padded the ports.
read_extracted_parasitics detailed_route
report_worst_slack -min
remove_fillers
global_route -start_incremental

set lead [early_lead]
puts [format "route: bus output registers %.1f ps ahead at SS" $lead]
if {[lead_change $lead] != 0} {
  puts "route: lead step: [aim_early_lead $lead]"
  read_constraints
}

unset_dont_use $delay_cells
repair_timing -hold -hold_margin 7 -setup_margin 15 -hold_missed_only
set_dont_use $delay_cells
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_congestion.rpt
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
                  DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_*
                  FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
detailed_route -output_drc $::env(REPORTS_DIR)/6_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
check_antennas

write_db $::env(RESULTS_DIR)/6_route.odb
