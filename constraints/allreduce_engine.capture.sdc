source /opt/signoff/sdc.tcl

# CLOCKS
# Every group mux passes tap 0
create_clock -name test_clk -period 10000 [get_ports test_clk]
# ring_clk, idle, for the slice views
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
set_case_analysis 1 [get_ports scan_mode]  ;# test clocks, SRAMs bypassed
# The tap select is scan_en registered on the falling edge of tap 3, so its QN
# output is high through every capture cycle and each group mux passes tap 0.
set_case_analysis 1 [get_pins u_test_clock_control.shift_select_reg/QN]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# SCAN PORTS
set test_outside [at_mean_arrival test_clk]
set_input_delay {*}$test_outside -max 4000 [get_ports scan_in[*]]
set_input_delay {*}$test_outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$test_outside -max 4000 [get_ports scan_out[*]]
set_output_delay {*}$test_outside -min 0 [get_ports scan_out[*]]
# scan_en falls 3.5 ns after the last shift edge of test_clk and rises 3.5 ns
# after the capture edge, which every group takes from tap 0. Both edges come
# after tap 0 reaches the registers and within the 4 ns scan budget of it.
set_input_delay {*}$test_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$test_outside -min 0 [get_ports scan_en]

# FUNCTIONAL PORTS
set ingress_inputs [get_ports {ingress_*_valid ingress_*_flit[*]}]
set_input_delay {*}$test_outside -max 420 $ingress_inputs
set_input_delay {*}$test_outside -min 0 $ingress_inputs
set_output_delay {*}$test_outside -max 420 [get_ports ingress_*_credit]
set_output_delay {*}$test_outside -min 0 [get_ports ingress_*_credit]
set egress_outputs [get_ports {egress_*_valid egress_*_flit[*]}]
set_output_delay {*}$test_outside -max 380 $egress_outputs
set_output_delay {*}$test_outside -min 0 $egress_outputs
set_input_delay {*}$test_outside -max 380 [get_ports egress_*_credit]
set_input_delay {*}$test_outside -min 0 [get_ports egress_*_credit]
set_input_delay {*}$test_outside -max 2000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$test_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$test_outside -max 2000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$test_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# CLOCK CROSSINGS
# The slices' ring ports meet the scan clocks only through functional views, so
# those paths are bounded to one ring period.
set scan_clocks [get_clocks test_clk]
set_max_delay 4000 -ignore_clock_latency -from $scan_clocks -to [get_clocks ring_clk]
set_max_delay 4000 -ignore_clock_latency -from [get_clocks ring_clk] -to $scan_clocks
set_false_path -hold -from $scan_clocks -to [get_clocks ring_clk]  ;# asynchronous clocks, bounded above
set_false_path -hold -from [get_clocks ring_clk] -to $scan_clocks  ;# asynchronous clocks, bounded above
# Each slice's last chain ends on a ring register, which the functional view
# times against ring_clk. A bound of one test period leaves that path the same
# 6000 ps after the 4000 ps output delay as test_clk leaves the other chains.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_ports scan_out[*]]

# RESETS
# reset_sync holds its output inactive in scan mode, so the paths to its clear
# pins are bounded, not timed.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] \
    -to [get_pins {u_slice_*/core_rst_n u_slice_*/ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]  ;# asynchronous assertion, bounded above
