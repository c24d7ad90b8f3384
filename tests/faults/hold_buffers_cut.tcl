# ----------------------------------------------------------------------------
# hold_buffers_cut.tcl : database of the small slice for the hold count
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES_FF) {
  read_liberty $lib
}
read_verilog [file join [file dirname [info script]] hold_buffers_cut.v]
link_design mix_slice
write_db $::env(FAULT_DB)

# Parasitics of the one served net, the rest ideal
set spef [open $::env(FAULT_SPEF) w]
puts $spef {*SPEF "ieee 1481-1999"
*DESIGN "mix_slice"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET served 0.0005
*CONN
*I hold1:Y O
*I u_capture:D I
*CAP
1 served 0.0005
*END}
close $spef
