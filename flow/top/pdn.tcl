# ----------------------------------------------------------------------------
# pdn.tcl : top supply grid on M8 and M9 down to slices and rails
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(RESULTS_DIR)/1_floorplan.odb

# The platform leaves M8 and M9 without resistance, which stops drop
# analysis later on. The values are those of the extraction rules, and the
# database keeps them.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M7 also runs over the slices, where it meets their M6 supply straps.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.480 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 2.000 -pitch 21.60 -offset 4.000
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 2.000 -pitch 21.60 -offset 4.000

# The default via arrays from M6 up break the cut spacing rules of the kit,
# so V6, V7 and V8 get a wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slice grid
# ----------------------------------------------------------------------------
define_pdn_grid -name slice -macro -cells mix_slice -voltage_domains CORE -halo 2.0
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(RESULTS_DIR)/2_pdn.odb
write_def $::env(RESULTS_DIR)/2_pdn.def
