# ----------------------------------------------------------------------------
# route.tcl : slice global and detailed routing on M2 to M6, fill
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] corners.tcl]

read_corners {SS FF}
read_db $::env(RESULTS_DIR)/6_cts.odb
set_wire_values
set_dont_use $slice_dont_use

# The port budgets follow the tree's mean arrival, which wants the wires
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
add_input_hold_margin

# The slice's supply pins are on M6, and the top routes above it, so no
# signal may use M7 or higher
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# ============================================================================
# Global route
# ============================================================================

global_route -congestion_report_file $::env(REPORTS_DIR)/7_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routes' parasitics, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_hold -hold_margin 6 -hold_beyond 2 -hold_missed_only
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/7_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# ASAP7's technology LEF states no antenna rules, so this finds nothing
# there. Bridges alone are allowed, because the kit has no diode cell.
repair_antennas -jumper_only

# ============================================================================
# Fill
# ============================================================================

# Fill goes in ahead of the router, so that decap cells never sit against
# finished wires
# Each threshold flavour needs fill of its own implant
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
                  DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_*
                  FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $::env(REPORTS_DIR)/7_route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
check_antennas

write_db $::env(RESULTS_DIR)/7_route.odb
