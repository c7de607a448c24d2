# RING PORT HOLD IN CAPTURE

# Time the ring inputs for hold against core_clk as capture does, and repair
# them. The flow SDC cuts these paths, because the ports meet core_clk in scan
# mode alone, and sign-off read -4.7 ps of hold at FF there. Setup on these
# ports stays timed against ring_clk.
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
unset_path_exceptions -from $ring_inputs -to [get_clocks core_clk]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 -add_delay $ring_inputs
set_false_path -setup -from $ring_inputs -to [get_clocks core_clk]
puts "eco: ring inputs in capture"
report_worst_slack -min
report_checks -path_delay min -from $ring_inputs -to [get_clocks core_clk] -format end -group_path_count 3
repair_timing -hold -hold_margin 8 -max_buffer_percent 2
report_checks -path_delay min -from $ring_inputs -to [get_clocks core_clk] -format end -group_path_count 3

# SCAN ENABLE HOLD
# The flow SDC leaves scan_en without hold, while shift and capture time it
# from the mean clock arrival with a minimum input delay of 0. R3 read hold at
# FF of -13.1 ps there into the packer's output registers, which sit on late
# leaves. Time it so here and repair it, as for the ring inputs above; scan_en
# has a 4 ns window for setup in both modes.
set scan_enable [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports {scan_en scan_mode}]
set_false_path -hold -from [get_ports scan_mode]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $scan_enable
puts "eco: scan_en hold as in shift and capture"
report_checks -path_delay min -from $scan_enable -format end -group_path_count 3
repair_timing -hold -hold_margin 8 -max_buffer_percent 2
report_checks -path_delay min -from $scan_enable -format end -group_path_count 3

# SECOND REPAIR
# Setup margin for the repair on the new guides in flow/eco.tcl, because the
# route moved paths that no repair had touched by up to 22 ps.
set ::eco_guide_margin 15
