source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Case analysis outside the flow
if {![info exists ::flow_scan_free]} {
    set_case_analysis 0 [get_ports scan_mode]  ;# functional clocks, SRAMs in use
    set_case_analysis 0 [get_ports scan_en]    ;# flops take their functional D input
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The kit's SRAM views are typical only, so their delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

# DRIVERS AND LOADS
# No drivers in the timing model view, or write_timing_model counts the clock
# port's driver into every arc.
if {![info exists ::timing_model_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# INGRESS AND EGRESS ON CORE_CLK
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 620 [get_ports {in_valid in_flit[*] in_scale[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_flit[*] in_scale[*]}]
set_input_delay {*}$core_outside -max 500 [get_ports out_credit]
set_input_delay {*}$core_outside -min 0 [get_ports out_credit]
set_output_delay {*}$core_outside -max 500 [get_ports {in_credit out_valid out_flit[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {in_credit out_valid out_flit[*]}]

# SCAN PORTS ON CORE_CLK
# Chains idle, with scan_en tied low in every functional testbench run
set_input_delay {*}$core_outside -max 500 [get_ports scan_in[*]]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core_outside -max 500 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out[*]]
if {![info exists ::flow_scan_free]} {
    set_false_path -from [get_ports scan_in[*]] -to [get_clocks core_clk]  ;# chains idle, timed in shift
    set_false_path -from [get_clocks core_clk] -to [get_ports scan_out[*]]  ;# chains idle, timed in shift
}

# RING ON RING_CLK
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# CLOCK CROSSINGS
# Ring-to-core configuration crosses by a request and acknowledge handshake and
# counters by a snapshot with a synchronised valid. Both hold their data for
# several cycles, so each crossing is bounded to one core period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]  ;# asynchronous clocks, bounded above
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]  ;# asynchronous clocks, bounded above

# RESETS
# Both resets assert asynchronously at the reset_sync clear pins and release
# through two flops, so the port paths are bounded, not timed. The top and
# every slice synchronise each reset on their own, and they must release at
# most one cycle apart (the specification's Link credits): the slice's share
# of the release skew is its pin-to-clear-pin delay, bounded here, and the
# top bounds its port-to-pin delays so that every release lands in a window
# well inside one period.
set_max_delay 200 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 400 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]  ;# asynchronous assertion, bounded above
