# ----------------------------------------------------------------------------
# mix_engine.sdc : plain constraints naming a port that the engine lacks
# ----------------------------------------------------------------------------
# Fails: make flat-timing FLAT_TOP_NETLIST=tests/faults/flat_timing_top.v FLAT_SLICE_NETLIST=tests/faults/flat_timing_slice.v FLAT_TOP_PARASITICS=none FLAT_SLICE_PARASITICS=none FLAT_OPTIONS="--ideal-clocks --modes func --corners SS --sdc-dir tests/faults/flat_timing_sdc"

create_clock -name clk     -period 1000  [get_ports {clk}]
create_clock -name reg_clk -period 10000 [get_ports {reg_clk}]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_input_delay  450 -clock [get_clocks {clk}] -max [get_ports {in_valid in_data*}]
set_input_delay  0   -clock [get_clocks {clk}] -min [get_ports {in_valid in_data*}]
set_output_delay 400 -clock [get_clocks {clk}] -max [get_ports {out_valid out_bus* out_data*}]
set_output_delay 0   -clock [get_clocks {clk}] -min [get_ports {out_valid out_bus* out_data*}]

# The test input is scan_mode, so this line constrains nothing
set_false_path -from [get_ports {test_mode}]
