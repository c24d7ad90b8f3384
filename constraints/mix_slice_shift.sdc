# ----------------------------------------------------------------------------
# mix_slice_shift.sdc : slice timing in scan shift
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memory macros have a typical view only
set sdc_macros [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $sdc_macros
set_timing_derate -late  -cell_delay 1.10 $sdc_macros

# ============================================================================
# Mode
# ============================================================================

# Scan shift: every flip-flop takes its scan input, and clock gates are
# under test control
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 20 [all_outputs]

# ============================================================================
# clk: scan chains and spine ports
# ============================================================================

# Tester ports take 4 ns of each 10 ns cycle outside, as at the top
set sdc_engine [at_mean_arrival clk]

set_input_delay  {*}$sdc_engine -max 4000 [get_ports {scan_in* rst_n frame_start smp_valid smp_input* smp_sample* smp_time* cfg_valid cfg_write cfg_addr* cfg_wdata*}]
# Inputs change no earlier than 15 ps after the mean arrival, as in the
# functional mode
set_input_delay  {*}$sdc_engine -min 15   [get_ports {scan_in* rst_n frame_start smp_valid smp_input* smp_sample* smp_time* cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$sdc_engine -max 4000 [get_ports {scan_out* smp_full cfg_ack cfg_rdata* psum_valid psum_data*}]
set_output_delay {*}$sdc_engine -min 0    [get_ports {scan_out* smp_full cfg_ack cfg_rdata* psum_valid psum_data*}]
