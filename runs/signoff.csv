name,figure,value
mix_engine,bench_busy_cycles,2102
mix_engine,bench_overruns,0
mix_engine,cell_area_um2,2382.28
mix_engine,core_area_um2,346516
mix_engine,die_area_um2,346747
mix_engine,excepted_endpoints,986
mix_engine,exceptions,12
mix_engine,hold_slack_ns,0.007402
mix_engine,max_delays_ns,1
mix_engine,period_ns,1
mix_engine,power_mw,457.313
mix_engine,setup_slack_ns,0.033337
mix_engine,synth_cells,9620
mix_engine,timed_endpoints,16104
mix_engine,wire_length_um,554237
mix_engine_mute,bench_busy_cycles,2102
mix_engine_mute,bench_overruns,0
mix_engine_mute,cell_area_um2,2440.28
mix_engine_mute,core_area_um2,346516
mix_engine_mute,die_area_um2,346747
mix_engine_mute,excepted_endpoints,1050
mix_engine_mute,exceptions,12
mix_engine_mute,hold_slack_ns,0.007448
mix_engine_mute,max_delays_ns,1
mix_engine_mute,period_ns,1
mix_engine_mute,power_mw,457.422
mix_engine_mute,setup_slack_ns,0.033606
mix_engine_mute,synth_cells,9889
mix_engine_mute,timed_endpoints,16364
mix_engine_mute,wire_length_um,590124
mix_slice,bench_busy_cycles,2102
mix_slice,bench_overruns,0
mix_slice,cell_area_um2,5235.69
mix_slice,core_area_um2,33069.8
mix_slice,die_area_um2,33861.1
mix_slice,excepted_endpoints,0
mix_slice,exceptions,4
mix_slice,hold_slack_ns,0.007138
mix_slice,period_ns,1
mix_slice,power_mw,56.3695
mix_slice,setup_slack_ns,0.061388
mix_slice,synth_cells,24801
mix_slice,timed_endpoints,36206
mix_slice,wire_length_um,237814
