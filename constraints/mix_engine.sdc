# ----------------------------------------------------------------------------
# mix_engine.sdc : engine timing in functional mode
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk     -period 1000  [get_ports clk]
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

# Functional mode: no shift, and resets and clock gates under their own
# logic rather than under test control
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# clk: samples and buses
# ============================================================================

set sdc_engine [at_mean_arrival clk]

# Sample stream, receiver across the die
set_input_delay  {*}$sdc_engine -max 450 [get_ports {in_valid in_data*}]
set_input_delay  {*}$sdc_engine -min 0   [get_ports {in_valid in_data*}]
set_output_delay {*}$sdc_engine -max 450 [get_ports {in_ready in_epoch}]
set_output_delay {*}$sdc_engine -min 0   [get_ports {in_ready in_epoch}]

# Bus output, framer adjacent
set_output_delay {*}$sdc_engine -max 400 [get_ports {out_valid out_bus* out_data*}]
set_output_delay {*}$sdc_engine -min 0   [get_ports {out_valid out_bus* out_data*}]

# ============================================================================
# reg_clk: register port
# ============================================================================

set sdc_register [at_mean_arrival reg_clk]

set_input_delay  {*}$sdc_register -max 4000 [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay  {*}$sdc_register -min 0    [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$sdc_register -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$sdc_register -min 0    [get_ports {reg_ack reg_rdata*}]

# ============================================================================
# Asynchronous inputs and crossings
# ============================================================================

# rst_n may be asserted at any time and reaches only its two-stage
# synchronizer while scan_mode is low. Its budget only keeps the path to
# the first stage short, and is given against the clock like a sample
# input, so that the engine's timing view holds the clock latency as flat
# timing does.
set_input_delay  {*}$sdc_engine -max 250 [get_ports rst_n]
set_input_delay  {*}$sdc_engine -min 0   [get_ports rst_n]

# reg_clk to clk: the request level enters a synchronizer, and the held
# request fields are captured only after it, so their skew is bounded to
# one engine cycle
set_max_delay -ignore_clock_latency 1000 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# clk to reg_clk: the acknowledge and busy levels enter synchronizers, and
# the held read data is captured only after the acknowledge, so their skew
# is bounded to one engine cycle
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ============================================================================
# Scan ports
# ============================================================================

# The chain of scan_in[256] and scan_out[256] holds the reg_clk flip-flops
set engine_chains_in  [lsearch -all -inline -not -exact [lmap port [get_ports scan_in*] { get_full_name $port }] {scan_in[256]}]
set engine_chains_out [lsearch -all -inline -not -exact [lmap port [get_ports scan_out*] { get_full_name $port }] {scan_out[256]}]

set_input_delay  {*}$sdc_engine -max 450 [get_ports $engine_chains_in]
set_input_delay  {*}$sdc_engine -min 0   [get_ports $engine_chains_in]
set_output_delay {*}$sdc_engine -max 450 [get_ports $engine_chains_out]
set_output_delay {*}$sdc_engine -min 0   [get_ports $engine_chains_out]

set_input_delay  {*}$sdc_register -max 450 [get_ports {scan_in[256]}]
set_input_delay  {*}$sdc_register -min 0   [get_ports {scan_in[256]}]
set_output_delay {*}$sdc_register -max 450 [get_ports {scan_out[256]}]
set_output_delay {*}$sdc_register -min 0   [get_ports {scan_out[256]}]

# The chains are read only while scan_en is high, which this mode holds
# low, so scan data in and out carry nothing here. The mode shift times them.
set_false_path -from [get_ports scan_in*]
set_false_path -to   [get_ports scan_out*]
