source /opt/signoff/sdc.tcl

# CLOCKS
# Each stagger group's clock is named at its mode mux for its port budgets once
# the tree is built. Named earlier, it would stop the tree builder at the muxes.
create_clock -name test_clk -period 10000 [get_ports test_clk]
set scan_clocks [get_clocks test_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    for {set group 0} {$group < 4} {incr group} {
        set mux [get_pins "u_test_clock_control.group\\\[$group\\\].u_mode_mux.select_cell/Y"]
        create_generated_clock -name shift_group_$group -source [get_ports test_clk] -master_clock test_clk \
            -divide_by 1 -combinational $mux
        lappend scan_clocks [get_clocks shift_group_$group]
    }
}
# ring_clk, idle, for the slice views
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
set_case_analysis 1 [get_ports scan_mode]  ;# test clocks, SRAMs bypassed
# scan_en and the tap select stay free, so that scan_en is timed into the
# select and the select against both clocks of each group mux. Each mux passes
# its own tap in shift, so the arcs that shift never uses are disabled in place
# of case analysis on the select.
for {set group 0} {$group < 4} {incr group} {
    set tap_mux [get_cells "u_test_clock_control.group\\\[$group\\\].u_test_mux.select_cell"]
    set_disable_timing -from A1 -to Y $tap_mux  ;# tap 0, which every group takes only in capture
    set_disable_timing -from A2 -to Y $tap_mux  ;# select, which changes only while both clocks are low
    set_disable_timing -from B2 -to Y $tap_mux  ;# select, which changes only while both clocks are low
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# SCAN PORTS
# The top's chains come first and shift with group 0. Slice s follows with its
# chains in group s mod 4.
set ::slice_chains [llength [get_pins u_slice_0/scan_in*]]
set ::top_chains [expr {[llength [get_ports scan_in*]] - 8 * $::slice_chains}]
proc group_clock {group} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        return shift_group_$group
    }
    return test_clk
}
proc chain_bits {group} {
    set bits {}
    if {$group == 0} {
        for {set bit 0} {$bit < $::top_chains} {incr bit} {
            lappend bits $bit
        }
    }
    foreach slice [list $group [expr {$group + 4}]] {
        for {set bit 0} {$bit < $::slice_chains} {incr bit} {
            lappend bits [expr {$::top_chains + $::slice_chains * $slice + $bit}]
        }
    }
    return $bits
}
for {set group 0} {$group < 4} {incr group} {
    set outside [at_mean_arrival [group_clock $group]]
    set inputs [get_ports [lmap bit [chain_bits $group] { string cat "scan_in\[$bit\]" }]]
    set outputs [get_ports [lmap bit [chain_bits $group] { string cat "scan_out\[$bit\]" }]]
    set_input_delay {*}$outside -max 4000 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 4000 $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

# SCAN ENABLE
# The tester drives scan_en 3.5 ns after the rising edge of test_clk. The scan
# budget becomes a window that holds that edge at SS and FF: it opens when tap
# 3 reaches the tap select, the latest of scan_en's registers here, and closes
# 4 ns after the mean arrival at group 0's registers, the earliest.
set_input_delay {*}[at_mean_arrival [group_clock 0]] -max 4000 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival test_clk] -min 0 -add_delay [get_ports scan_en]

# TAP SELECT
# The kit has no clock mux cell, and OpenSTA infers no clock gating check on the
# AO22 of clock_mux, so each select pin is checked against the clock pin that it
# gates: it may change only while that clock is low. The checks wait for the
# tree, because OpenSTA always propagates a data check's clock, and against an
# ideal launch the select would miss hold by the tap delay.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set select_pins {}
    for {set group 0} {$group < 4} {incr group} {
        set tap_mux "u_test_clock_control.group\\\[$group\\\].u_test_mux.select_cell"
        foreach {clock_pin select_pin} {A1 A2 B1 B2} {
            set_data_check -rise_from [get_pins $tap_mux/$clock_pin] -to [get_pins $tap_mux/$select_pin] -setup 0
            set_data_check -fall_from [get_pins $tap_mux/$clock_pin] -to [get_pins $tap_mux/$select_pin] -hold 0
            lappend select_pins [get_pins $tap_mux/$select_pin]
        }
    }
    # OpenSTA times a data check within the cycle of its launch. These move its
    # setup to the next rising edge of the mux clock, and its hold to the falling
    # edge in the cycle in which tap 3 launches the select. The timed testbench
    # of the tap select (make tap-select) asserts that every select change falls
    # while both clocks of each group's mux are low, at FF and SS cell delays.
    set_multicycle_path -setup 1 -through $select_pins
    set_multicycle_path -hold -1 -through $select_pins
}

# FUNCTIONAL PORTS
set test_outside [at_mean_arrival [group_clock 0]]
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

# SHIFT PATHS ONLY
# scan_en is high at every shift edge, so each scan flop samples SI and each
# clock gate is held open. Functional D inputs and gate enables are sampled only
# at the capture edge, which the capture mode times. The shift simulation holds
# scan_en high in every shift cycle.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
# A netlist from before the scan swap has no scan flops yet.
if {[llength $scan_flops]} {
    set_false_path -from $scan_clocks -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]  ;# SI is selected while scan_en is high
}
set_false_path -from $scan_clocks -to [get_pins -of_objects $clock_gates -filter "lib_pin_name == ENA"]
# Inside each slice the core data inputs reach only functional D inputs.
set slice_data_inputs {}
foreach pin [get_pins -of_objects [get_cells u_slice_*] -filter "direction == input"] {
    if {[regexp {/(in_|out_credit)} [get_full_name $pin]]} {
        lappend slice_data_inputs $pin
    }
}
set_false_path -from $scan_clocks -to $slice_data_inputs

# CLOCK CROSSINGS
# The slices' ring ports meet the scan clocks only through functional views, so
# those paths are bounded to one ring period.
set_max_delay 4000 -ignore_clock_latency -from $scan_clocks -to [get_clocks ring_clk]
set_max_delay 4000 -ignore_clock_latency -from [get_clocks ring_clk] -to $scan_clocks
set_false_path -hold -from $scan_clocks -to [get_clocks ring_clk]  ;# asynchronous clocks, bounded above
set_false_path -hold -from [get_clocks ring_clk] -to $scan_clocks  ;# asynchronous clocks, bounded above
# Each slice's last chain ends on a ring register, which the functional view
# times against ring_clk. A bound of one test period leaves that path the same
# 6000 ps after the 4000 ps output delay as the group clocks leave the other chains.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_ports scan_out[*]]

# RESETS
# reset_sync holds its output inactive in scan mode, so the paths to its clear
# pins are bounded, not timed.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] \
    -to [get_pins {u_slice_*/core_rst_n u_slice_*/ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]  ;# asynchronous assertion, bounded above
