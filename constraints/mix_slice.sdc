# ----------------------------------------------------------------------------
# mix_slice.sdc : slice timing in functional mode
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF. With slice_views set to 1, as
# mix_slice_views.sdc does, the driver and the mode are left out for
# writing the slice's timing views.

source /opt/signoff/sdc.tcl

set sdc_views [expr {[info exists slice_views] && $slice_views}]

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 1000 [get_ports clk]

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

# Functional mode: no shift, and clock gates under their own enables. The
# timing views leave both free, so that the top finds the arcs of each mode.
if {!$sdc_views} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# ============================================================================
# Port environment
# ============================================================================

# The timing views are written without the driver, which would otherwise
# be counted into every arc
if {!$sdc_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 20 [all_outputs]

# ============================================================================
# clk: spine crossings
# ============================================================================
#
# Every input is launched by a spine register and every output is captured
# by one, so each crossing has one cycle less the setup uncertainty. The
# worst slice sits about 300 um of wire from those registers. Estimated at
# the slow corner with 5% late derate, for LVT cells and wire on M4 and M5
# (0.19 fF and 20 ohm per um) repeated every 100 um by BUFx6f:
#
#   Path part                                 Into slice   Out of slice
#   Spine register, clock to QN                   70 ps          -
#   Three repeaters                              130 ps        130 ps
#   Wire, three segments of 100 um                65 ps         65 ps
#   Spine register setup                           -            20 ps
#   Spine and slice clock trees, apart            35 ps         35 ps
#   Budget outside the slice                     300 ps        250 ps
#
# The output budget is raised to 300 ps like the input, which leaves the
# slice 670 ps from an input pin and from its own register to an output pin.
# The load is the first 100 um of wire and a repeater.
#
# An input changes no earlier than 15 ps after the mean clock arrival. The
# launching register's clock to QN is 39 ps at FF, and the top matches its
# spine registers to the slices' registers, so 24 ps are left for the
# trees apart. A budget of 0 cost a hold buffer or two on every input path.

set sdc_engine [at_mean_arrival clk]

# Reset and frame start from the spine pipelines
set_input_delay  {*}$sdc_engine -max 300 [get_ports {rst_n frame_start}]
set_input_delay  {*}$sdc_engine -min 15  [get_ports {rst_n frame_start}]

# Sample intake
set_input_delay  {*}$sdc_engine -max 300 [get_ports {smp_valid smp_input* smp_sample* smp_time*}]
set_input_delay  {*}$sdc_engine -min 15  [get_ports {smp_valid smp_input* smp_sample* smp_time*}]
set_output_delay {*}$sdc_engine -max 300 [get_ports smp_full]
set_output_delay {*}$sdc_engine -min 0   [get_ports smp_full]

# Register requests
set_input_delay  {*}$sdc_engine -max 300 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay  {*}$sdc_engine -min 15  [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$sdc_engine -max 300 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$sdc_engine -min 0   [get_ports {cfg_ack cfg_rdata*}]

# Partial sums
set_output_delay {*}$sdc_engine -max 300 [get_ports {psum_valid psum_data*}]
set_output_delay {*}$sdc_engine -min 0   [get_ports {psum_valid psum_data*}]

# ============================================================================
# Scan ports
# ============================================================================

# Chains start and end at slice registers like the spine ports, so they keep
# the same budgets here rather than an exception. A chain's input comes from
# a top-level port across the engine's wires.
set_input_delay  {*}$sdc_engine -max 300 [get_ports scan_in*]
set_input_delay  {*}$sdc_engine -min 15  [get_ports scan_in*]
set_output_delay {*}$sdc_engine -max 300 [get_ports scan_out*]
set_output_delay {*}$sdc_engine -min 0   [get_ports scan_out*]

# The timing views also carry the arcs of the test inputs
if {$sdc_views} {
  set_input_delay  {*}$sdc_engine -max 300 [get_ports {scan_en scan_mode}]
  set_input_delay  {*}$sdc_engine -min 0   [get_ports {scan_en scan_mode}]
}
