# ----------------------------------------------------------------------------
# hold_buffers_cut.sdc : clock and ports of the small slice
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay  -clock clk 0 [get_ports sample]
set_output_delay -clock clk 0 [get_ports result]
