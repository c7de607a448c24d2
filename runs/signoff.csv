name,figure,value
allreduce_engine,bench_contribution_interval_cycles,4
allreduce_engine,bench_requant_interval_cycles,8
allreduce_engine,cell_area_um2,8290.9
allreduce_engine,core_area_um2,304661
allreduce_engine,die_area_um2,310925
allreduce_engine,excepted_endpoints,10175
allreduce_engine,exceptions,40
allreduce_engine,hold_slack_ns,-0.046846
allreduce_engine,max_delays_ns,14.941
allreduce_engine,period_ns,0.941
allreduce_engine,power_mw,655.533
allreduce_engine,setup_slack_ns,-0.281554
allreduce_engine,synth_cells,31120
allreduce_engine,timed_endpoints,44823
allreduce_engine,wire_length_um,1.12602e+06
reduce_slice,bench_contribution_interval_cycles,4
reduce_slice,bench_requant_interval_cycles,8
reduce_slice,cell_area_um2,10809.5
reduce_slice,core_area_um2,27662.3
reduce_slice,die_area_um2,28567.8
reduce_slice,excepted_endpoints,12854
reduce_slice,exceptions,19
reduce_slice,hold_slack_ns,0.005398
reduce_slice,max_delays_ns,11.541
reduce_slice,period_ns,0.941
reduce_slice,power_mw,79.5784
reduce_slice,setup_slack_ns,0.003757
reduce_slice,synth_cells,66823
reduce_slice,timed_endpoints,80867
reduce_slice,wire_length_um,523422
