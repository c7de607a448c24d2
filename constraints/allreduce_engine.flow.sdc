# The flow times the functional mode with scan_en and scan_mode left free, so
# that the shift paths through SI and the ring registers on the group 0 clock
# are placed and repaired too. Sign-off holds each mode by its own case analysis.
set ::flow_scan_free 1
source constraints/allreduce_engine.func.sdc

# With scan_mode free every group mux passes both core_clk and its test tap,
# but only one of them at a time. The flow times each alone, the shift paths
# against the tighter core_clk.
set_clock_groups -name group_mux -physically_exclusive -group core_clk -group test_clk
set_clock_groups -name ring_mux -physically_exclusive -group ring_clk -group test_clk

# The ring registers' clock mux takes group 0's clock only in scan mode, when
# the group 0 mux passes the test tap and not core_clk, so core_clk never
# reaches the ring registers. With scan_mode free it would, behind the tree's
# group 0 branch, and the flow would repair those paths (-559 ps of setup and
# -507 ps of hold into the ring-to-core synchronisers after the K6 tree).
set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] \
    [get_pins u_ring_clock_mux.select_cell/B1]

# The ring ports meet core_clk only through the ring registers' clock mux,
# which selects the group 0 clock in scan mode alone. Shift and capture time
# them against test_clk, so the flow drops their core_clk paths.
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

# The slices' views give their pins no slew limit, so a wire into a slice was
# left unbuffered at 824 ps of slew (tree K7). The kit's limit applies to every
# pin here, so that repair buffers such wires.
set_max_transition 320 [current_design]

# A lockup latch sits on a chain where it passes from the ring registers'
# clock to a core clock group, a shift path that the ring-to-core bound above
# would time through the latch's transparency (-451 ps after tree K8, on a
# path that no mode has). Its setup is left to shift and capture, where the
# test clock times it. Its hold stays repaired here.
set_false_path -setup -through [get_pins -of_objects [get_cells scan_lockup_*] -filter "direction == output"]
