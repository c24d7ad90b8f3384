name,figure,value
mix_engine,bench_busy_cycles,2102
mix_engine,bench_overruns,0
mix_engine,cell_area_um2,2486.3
mix_engine,core_area_um2,346516
mix_engine,die_area_um2,346747
mix_engine,excepted_endpoints,884
mix_engine,exceptions,14
mix_engine,hold_slack_ns,0.007221
mix_engine,max_delays_ns,1
mix_engine,period_ns,1
mix_engine,power_mw,218.005
mix_engine,setup_slack_ns,0.036564
mix_engine,synth_cells,9894
mix_engine,timed_endpoints,16366
mix_engine,wire_length_um,567888
mix_slice,bench_busy_cycles,2102
mix_slice,bench_overruns,0
mix_slice,cell_area_um2,5316.76
mix_slice,core_area_um2,33069.8
mix_slice,die_area_um2,33861.1
mix_slice,excepted_endpoints,0
mix_slice,exceptions,4
mix_slice,hold_slack_ns,0.007089
mix_slice,period_ns,1
mix_slice,power_mw,26.445
mix_slice,setup_slack_ns,0.050284
mix_slice,synth_cells,24512
mix_slice,timed_endpoints,34988
mix_slice,wire_length_um,241260
