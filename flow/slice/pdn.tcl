# ----------------------------------------------------------------------------
# pdn.tcl : slice power grid, M1 to M6, pins on M6
# ----------------------------------------------------------------------------
read_db $::env(RESULTS_DIR)/1_floorplan.odb

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The top's via stacks land on the M6 straps, which are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
# M5 straps at half the platform's pitch
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# Macros
# ============================================================================

# The fakeram supply pins are M4 bars across the whole macro
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo 0.2
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Ping-pong RAMs
# A 6 um tall fakeram7_64x28 meets one M6 strap of each supply, so all of
# its 3.2 mW passes the M5 to M6 vias of that strap. M5 straps every
# 0.384 um put about three times the cuts there. They keep the 0.12 um
# width of the other macro straps, whose M4 to M5 vias are the kit's own
# with a 24 nm M4 landing; wider straps get generated vias whose 96 nm M4
# landing breaks the rule on even multiples of the M4 width.
define_pdn_grid -name pingpong -macro -cells fakeram7_64x28 -voltage_domains CORE -halo 0.2
add_pdn_stripe -grid pingpong -layer M5 -width 0.12 -spacing 0.072 -pitch 0.384 -offset 0.300
add_pdn_connect -grid pingpong -layers {M4 M5}
add_pdn_connect -grid pingpong -layers {M5 M6}

pdngen

# Grid connectivity, macro pins included, before cells are placed
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db  $::env(RESULTS_DIR)/2_pdn.odb
write_def $::env(RESULTS_DIR)/2_pdn.def
