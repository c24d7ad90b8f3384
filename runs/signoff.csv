name,figure,value
mix_engine,bench_busy_cycles,2102
mix_engine,bench_overruns,0
mix_engine,cell_area_um2,2482.08
mix_engine,core_area_um2,346516
mix_engine,die_area_um2,346747
mix_engine,excepted_endpoints,884
mix_engine,exceptions,14
mix_engine,hold_slack_ns,0.007081
mix_engine,max_delays_ns,1
mix_engine,period_ns,1
mix_engine,power_mw,251.247
mix_engine,setup_slack_ns,0.06006
mix_engine,synth_cells,9893
mix_engine,timed_endpoints,16362
mix_engine,wire_length_um,568072
mix_slice,bench_busy_cycles,2102
mix_slice,bench_overruns,0
mix_slice,cell_area_um2,5289.93
mix_slice,core_area_um2,33069.8
mix_slice,die_area_um2,33861.1
mix_slice,excepted_endpoints,0
mix_slice,exceptions,4
mix_slice,hold_slack_ns,0.007034
mix_slice,period_ns,1
mix_slice,power_mw,30.6014
mix_slice,setup_slack_ns,0.067217
mix_slice,synth_cells,24739
mix_slice,timed_endpoints,34924
mix_slice,wire_length_um,243101
