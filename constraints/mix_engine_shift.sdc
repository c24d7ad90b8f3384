# ----------------------------------------------------------------------------
# mix_engine_shift.sdc : engine timing in scan shift
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

# The tester drives both clocks at 100 MHz from one source and in phase,
# so paths between them are timed as between edges of one clock. Chains
# that pass from one clock to the other need no crossing exception.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Mode
# ============================================================================

# Scan shift: every flip-flop takes its scan input, and resets and clock
# gates are under test control
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# clk: scan chains, resets, samples and buses
# ============================================================================

# Tester ports take 4 ns of each 10 ns cycle outside
set sdc_engine [at_mean_arrival clk]

set_input_delay  {*}$sdc_engine -max 4000 [get_ports {scan_in* rst_n in_valid in_data*}]
set_input_delay  {*}$sdc_engine -min 0    [get_ports {scan_in* rst_n in_valid in_data*}]
set_output_delay {*}$sdc_engine -max 4000 [get_ports {scan_out* in_ready in_epoch out_valid out_bus* out_data*}]
set_output_delay {*}$sdc_engine -min 0    [get_ports {scan_out* in_ready in_epoch out_valid out_bus* out_data*}]

# ============================================================================
# reg_clk: register port
# ============================================================================

set sdc_register [at_mean_arrival reg_clk]

set_input_delay  {*}$sdc_register -max 4000 [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay  {*}$sdc_register -min 0    [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$sdc_register -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$sdc_register -min 0    [get_ports {reg_ack reg_rdata*}]
