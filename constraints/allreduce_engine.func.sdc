source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
# test_clk still clocks the tap select register in this mode
create_clock -name test_clk -period 10000 [get_ports test_clk]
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

# DRIVERS AND LOADS
# No drivers in the timing model view, or write_timing_model counts the clock
# port's driver into every arc.
if {![info exists ::timing_model_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# INGRESS
set core_outside [at_mean_arrival core_clk]
set ingress_inputs [get_ports {ingress_*_valid ingress_*_flit[*]}]
set_input_delay {*}$core_outside -max 420 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 420 [get_ports ingress_*_credit]
set_output_delay {*}$core_outside -min 0 [get_ports ingress_*_credit]

# EGRESS
set egress_outputs [get_ports {egress_*_valid egress_*_flit[*]}]
set_output_delay {*}$core_outside -max 380 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs
set_input_delay {*}$core_outside -max 380 [get_ports egress_*_credit]
set_input_delay {*}$core_outside -min 0 [get_ports egress_*_credit]

# SCAN PORTS
# Chains idle, with scan_en tied low in every functional testbench run
set_input_delay {*}$core_outside -max 500 [get_ports scan_in[*]]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core_outside -max 500 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out[*]]
if {![info exists ::flow_scan_free]} {
    set_false_path -from [get_ports scan_in[*]] -to [get_clocks core_clk]  ;# chains idle, timed in shift
    set_false_path -from [get_clocks core_clk] -to [get_ports scan_out[*]]  ;# chains idle, timed in shift
    # A chain's first or last flop may be a ring register, so the port's
    # crossing with ring_clk is bounded by one ring period.
    set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_in[*]] -to [get_clocks ring_clk]
    set_max_delay 4000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_ports scan_out[*]]
}

# RING
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# CLOCK CROSSINGS
# The top ring node and the top counters cross by a request and acknowledge
# handshake and by a snapshot with a synchronised valid. Both hold their data
# for several cycles, so each crossing is bounded to one core period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]  ;# asynchronous clocks, bounded above
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]  ;# asynchronous clocks, bounded above

# RESETS
# Both resets assert asynchronously at the reset_sync clear pins and release
# through two flops, so the port paths are bounded, not timed. The slice reset
# pins are named as endpoints, because their views have no check there.
# The bounds keep the top and every slice within one cycle of each other at
# release. Port to slice pin 450 ps and the slice's own 200 ps put every core
# release between 0 and 650 ps, the port-wide bound, which also holds in a
# flat design. With 100 ps of clock skew and 75 ps of recovery plus removal
# (DFFASRHQNx1_ASAP7_75t_L at SS, the largest entry of each table), 116 ps of
# the 941 ps period is left, and 39 ps with the SLVT twin's 152 ps. The
# ring's 1000 ps and 400 ps leave 2525 ps of its 4000 ps period for the ring
# clock's skew.
set_max_delay 650 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 1400 -ignore_clock_latency -from [get_ports ring_rst_n]
set_max_delay 450 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_slice_*/core_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins u_slice_*/ring_rst_n]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]  ;# asynchronous assertion, bounded above
