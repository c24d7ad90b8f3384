name,figure,value
mix_slice,bench_busy_cycles,2102
mix_slice,bench_overruns,0
mix_slice,cell_area_um2,5460.09
mix_slice,core_area_um2,33069.8
mix_slice,die_area_um2,33861.1
mix_slice,excepted_endpoints,0
mix_slice,exceptions,4
mix_slice,hold_slack_ns,0.010735
mix_slice,period_ns,1
mix_slice,power_mw,56.7316
mix_slice,setup_slack_ns,0.068376
mix_slice,synth_cells,24801
mix_slice,timed_endpoints,36206
mix_slice,wire_length_um,232890
