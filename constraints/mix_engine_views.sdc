# ----------------------------------------------------------------------------
# mix_engine_views.sdc : engine constraints for writing its timing views
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF. The clocks, budgets and crossings are
# those of mix_engine.sdc. The driver, the mode and the scan exceptions are
# left out, so that the views carry the arcs of both modes.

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
# Port environment
# ============================================================================

# No driving cell, which write_timing_model would count into every arc
set_load 10 [all_outputs]

# ============================================================================
# clk: samples, buses and test ports
# ============================================================================

set sdc_engine [at_mean_arrival clk]

set_input_delay  {*}$sdc_engine -max 450 [get_ports {in_valid in_data*}]
set_input_delay  {*}$sdc_engine -min 0   [get_ports {in_valid in_data*}]
set_output_delay {*}$sdc_engine -max 450 [get_ports {in_ready in_epoch}]
set_output_delay {*}$sdc_engine -min 0   [get_ports {in_ready in_epoch}]

set_output_delay {*}$sdc_engine -max 400 [get_ports {out_valid out_bus* out_data*}]
set_output_delay {*}$sdc_engine -min 0   [get_ports {out_valid out_bus* out_data*}]

set_input_delay  {*}$sdc_engine -max 450 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay  {*}$sdc_engine -min 0   [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$sdc_engine -max 450 [get_ports scan_out*]
set_output_delay {*}$sdc_engine -min 0   [get_ports scan_out*]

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
# synchronizer while scan_mode is low
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Both clock crossings pass synchronizers, with the held fields bounded to
# one engine cycle
set_max_delay -ignore_clock_latency 1000 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
