# ----------------------------------------------------------------------------
# pin_table_func.sdc : slice constraints with frame_start left unbudgeted
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

create_clock -name clk -period 1000 [get_ports clk]

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 20 [all_outputs]

set sdc_engine [at_mean_arrival clk]

set_input_delay  {*}$sdc_engine -max 300 [get_ports rst_n]
set_input_delay  {*}$sdc_engine -min 0   [get_ports rst_n]
set_output_delay {*}$sdc_engine -max 300 [get_ports {smp_full psum_valid psum_data*}]
set_output_delay {*}$sdc_engine -min 0   [get_ports {smp_full psum_valid psum_data*}]
