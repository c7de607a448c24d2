source /opt/signoff/sdc.tcl

# CLOCKS
# test_clk tap 0 at the core_clk pin
create_clock -name test_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
set_case_analysis 1 [get_ports scan_mode]  ;# test clocks, SRAMs bypassed

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The kit's SRAM views are typical only, so their delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# SCAN PORTS
set test_outside [at_mean_arrival test_clk]
set_input_delay {*}$test_outside -max 4000 [get_ports scan_in[*]]
set_input_delay {*}$test_outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$test_outside -max 4000 [get_ports scan_out[*]]
set_output_delay {*}$test_outside -min 0 [get_ports scan_out[*]]
# scan_en falls 3.5 ns after the last shift edge of test_clk at the top port and
# rises 3.5 ns after the capture edge. The top's route to this pin takes at
# most 0.5 ns, and tap 0 reaches the registers 0.35 ns (FF) to 0.6 ns (SS)
# after test_clk, so scan_en lands 2.9 to 3.65 ns after the mean arrival here.
set_input_delay {*}$test_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$test_outside -min 0 [get_ports scan_en]

# FUNCTIONAL PORTS
set_input_delay {*}$test_outside -max 620 [get_ports {in_valid in_flit[*] in_scale[*]}]
set_input_delay {*}$test_outside -min 0 [get_ports {in_valid in_flit[*] in_scale[*]}]
set_input_delay {*}$test_outside -max 500 [get_ports out_credit]
set_input_delay {*}$test_outside -min 0 [get_ports out_credit]
set_output_delay {*}$test_outside -max 500 [get_ports {in_credit out_valid out_flit[*]}]
set_output_delay {*}$test_outside -min 0 [get_ports {in_credit out_valid out_flit[*]}]
set_input_delay {*}$test_outside -max 2000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$test_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$test_outside -max 2000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$test_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# RESETS
# reset_sync holds its output inactive in scan mode, so the paths to its clear
# pins are bounded, not timed.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]  ;# asynchronous assertion, bounded above
