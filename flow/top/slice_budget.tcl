# ----------------------------------------------------------------------------
# slice_budget.tcl : slice port budgets in place of its timing views
# ----------------------------------------------------------------------------
# Without a timing view the slices are black boxes and the paths that cross
# their pins go untimed. The slice's own constraints give every port 300 ps
# of the cycle outside the slice, so its outputs are taken to arrive 300 ps
# before the next edge and its inputs to be needed by 300 ps after this one.
# They also drive at most the 20 fF that the slice was built for, so repair
# buffers a heavier load at the pin.
set slice_port_budget 300
set slice_output_load 20
set engine_period [get_property [get_clocks clk] period]

suppress_message STA 3442
foreach inst [get_cells -filter "ref_name == mix_slice" *] {
  set name [get_full_name $inst]
  set outputs [get_pins -quiet "$name/smp_full $name/cfg_ack $name/cfg_rdata* $name/psum_*"]
  set_input_delay [expr {$engine_period - $slice_port_budget}] -clock clk $outputs
  set_max_capacitance $slice_output_load $outputs
  set_output_delay [expr {$engine_period - $slice_port_budget}] -clock clk \
    [get_pins -quiet "$name/rst_n $name/frame_start $name/smp_valid $name/smp_input* \
                      $name/smp_sample* $name/smp_time* $name/cfg_valid $name/cfg_write \
                      $name/cfg_addr* $name/cfg_wdata*"]
}
unsuppress_message STA 3442
