# Test controls left free
set ::flow_scan_free 1
source constraints/allreduce_engine.func.sdc

# With scan_mode free every group mux passes both core_clk and its test tap,
# but never both at once, so each is timed alone.
set_clock_groups -name group_mux -physically_exclusive -group core_clk -group test_clk
set_clock_groups -name ring_mux -physically_exclusive -group ring_clk -group test_clk

# Stop core_clk at the ring registers' clock mux, which takes group 0's clock
# only in scan mode, when that carries the test tap. With scan_mode free the
# flow would repair core_clk paths into the ring-to-core synchronisers that no
# mode has (-559 ps of setup).
set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] \
    [get_pins u_ring_clock_mux.select_cell/B1]

# The ring ports meet core_clk only through the ring registers' clock mux in
# scan mode, where shift and capture time them against test_clk.
set_false_path -from [get_clocks core_clk] -to [get_ports {ring_out_valid ring_out_data[*]}]
set_false_path -from [get_ports {ring_in_valid ring_in_data[*]}] -to [get_clocks core_clk]

# scan_mode changes only with every clock stopped and scan_en settles over many
# test cycles, so their paths are bounded by one test period. The shift data
# paths through SI stay timed.
set_input_delay 0 -clock core_clk [get_ports {scan_en scan_mode}]
set_max_delay 10000 -from [get_ports {scan_en scan_mode}]
set_false_path -hold -from [get_ports {scan_en scan_mode}]

# The scan ports take the whole core period from the mean clock arrival. Timed
# from the clock's source, they got 300 ps of hold buffers on every scan input.
set_input_delay {*}$core_outside 0 [get_ports scan_in[*]]
set_output_delay {*}$core_outside 0 [get_ports scan_out[*]]

# Reset arrivals for the flow
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# Apply the kit's slew limit to every pin, because the slice views give their
# pins none and a wire into a slice was left at 824 ps.
set_max_transition 320 [current_design]

# Cut setup through the lockup latches where a chain passes from the ring clock
# to a core clock group, which the ring-to-core bound would time through the
# latch's transparency. Shift and capture time that setup, and hold stays here.
# Global placement reads this file before the chains and their latch exist.
set scan_lockups [get_cells -quiet scan_lockup_*]
if {[llength $scan_lockups] > 0} {
    set_false_path -setup -through [get_pins -of_objects $scan_lockups -filter "direction == output"]
}
