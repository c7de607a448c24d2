# The flow times the functional mode with scan_en and scan_mode left free, so
# that the shift paths through SI and the ring registers on core_clk are placed
# and repaired too. Sign-off holds each mode by its own case analysis.
set ::flow_scan_free 1
source constraints/reduce_slice.func.sdc

# The ring ports meet core_clk only through the ring registers' clock mux,
# which selects core_clk in scan mode alone. Shift and capture time them
# against test_clk, so the flow drops their core_clk paths.
set_false_path -from [get_clocks core_clk] -to [get_ports {ring_out_valid ring_out_data[*]}]
set_false_path -from [get_ports {ring_in_valid ring_in_data[*]}] -to [get_clocks core_clk]

# scan_mode changes only with every clock stopped, and scan_en settles over
# many test clock cycles between shift and capture. Every mode holds both
# constant, so their paths are bounded by one test clock cycle instead of a core
# period, while the shift data paths through SI stay timed.
set_input_delay 0 -clock core_clk [get_ports {scan_en scan_mode}]
set_max_delay 10000 -from [get_ports {scan_en scan_mode}]
set_false_path -hold -from [get_ports {scan_en scan_mode}]

# The scan ports meet core_clk here only because the flow times shift paths at
# the core period. They take the whole period from the mean clock arrival. At
# the clock's source instead, hold repair put 300 ps of buffers on every scan
# input (slice run S2).
set_input_delay {*}$core_outside 0 [get_ports scan_in[*]]
set_output_delay {*}$core_outside 0 [get_ports scan_out[*]]

# The resets get an arrival in the flow, so that the paths to reset pins count
# as timed. They stay bounded by the functional mode's set_max_delay.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
