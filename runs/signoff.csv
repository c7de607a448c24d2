name,figure,value
reduce_slice,bench_contribution_interval_cycles,4
reduce_slice,bench_requant_interval_cycles,8
reduce_slice,cell_area_um2,10852.7
reduce_slice,core_area_um2,25895.2
reduce_slice,die_area_um2,26771.5
reduce_slice,excepted_endpoints,12854
reduce_slice,exceptions,21
reduce_slice,hold_slack_ns,0.001834
reduce_slice,max_delays_ns,14.941
reduce_slice,period_ns,0.941
reduce_slice,power_mw,78.0731
reduce_slice,setup_slack_ns,-0.020789
reduce_slice,synth_cells,66374
reduce_slice,timed_endpoints,58329
reduce_slice,wire_length_um,485465
