source constraints/mix_slice.sdc
# deliberate test bug: a port that does not exist
set_input_delay 100 -clock clk [get_ports no_such_port]
