# ----------------------------------------------------------------------------
# mix_engine_shift.sdc : engine timing in scan shift
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

# The tester drives both clocks at 100 MHz from one source and in phase.
# No chain passes from one clock to the other.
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

# The chain of scan_in[256] and scan_out[256] holds the reg_clk flip-flops
set engine_chains_in  [lsearch -all -inline -not -exact [lmap port [get_ports scan_in*] { get_full_name $port }] {scan_in[256]}]
set engine_chains_out [lsearch -all -inline -not -exact [lmap port [get_ports scan_out*] { get_full_name $port }] {scan_out[256]}]

set_input_delay  {*}$sdc_engine -max 4000 [get_ports [concat $engine_chains_in rst_n in_valid in_data*]]
set_input_delay  {*}$sdc_engine -min 0    [get_ports [concat $engine_chains_in rst_n in_valid in_data*]]
set_output_delay {*}$sdc_engine -max 4000 [get_ports [concat $engine_chains_out in_ready in_epoch out_valid out_bus* out_data*]]
set_output_delay {*}$sdc_engine -min 0    [get_ports [concat $engine_chains_out in_ready in_epoch out_valid out_bus* out_data*]]

# ============================================================================
# reg_clk: register port
# ============================================================================

set sdc_register [at_mean_arrival reg_clk]

set_input_delay  {*}$sdc_register -max 4000 [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay  {*}$sdc_register -min 0    [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$sdc_register -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$sdc_register -min 0    [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$sdc_register -max 4000 [get_ports {scan_in[256]}]
set_input_delay  {*}$sdc_register -min 0    [get_ports {scan_in[256]}]
set_output_delay {*}$sdc_register -max 4000 [get_ports {scan_out[256]}]
set_output_delay {*}$sdc_register -min 0    [get_ports {scan_out[256]}]

# ============================================================================
# Crossings
# ============================================================================

# Every flip-flop takes its scan input in this mode, so the paths between
# the clocks that end at D pins carry no shift data. They are the
# functional crossings, bounded as in the mode func. Paths into scan
# inputs keep their hold check, so that a shift link between the clocks
# would still be timed.
set clk_data_pins {}
foreach pin [all_registers -clock clk -data_pins] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend clk_data_pins $pin
  }
}
set register_data_pins {}
foreach pin [all_registers -clock reg_clk -data_pins] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend register_data_pins $pin
  }
}
set_max_delay -ignore_clock_latency 1000 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to $clk_data_pins
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to $register_data_pins
