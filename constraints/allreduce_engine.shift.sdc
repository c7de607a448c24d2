source /opt/signoff/sdc.tcl

# CLOCKS
# test_clk runs down the stagger delay line. Each group's mux pair passes its
# own tap to the group's registers and slices. Once the tree is built, each
# group's clock is named at its mux output, so that its ports are timed against
# its own arrival. Before that the tree builder would stop at the muxes.
create_clock -name test_clk -period 10000 [get_ports test_clk]
set group_muxes {}
for {set group 0} {$group < 4} {incr group} {
    lappend group_muxes [get_pins "u_test_clock_control.group\\\[$group\\\].u_mode_mux.select_cell/Y"]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    for {set group 0} {$group < 4} {incr group} {
        # Each stagger group's clock, named at its mode mux for its port budgets.
        create_generated_clock -name shift_group_$group -source [get_ports test_clk] -master_clock test_clk \
            -divide_by 1 -combinational [lindex $group_muxes $group]
    }
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
set_case_analysis 1 [get_ports scan_mode]  ;# test clocks, SRAMs bypassed
set_case_analysis 1 [get_ports scan_en]    ;# flops take SI, clock gates held open
# The tap select is scan_en registered on the falling edge of tap 3, so it is
# high through every shift cycle and each group mux passes its own tap. Its
# flop drives the select from QN, which is then low.
set_case_analysis 0 [get_pins u_test_clock_control.shift_select_reg/QN]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# SCAN PORTS
# The top's own chains (bits 0 to 11) shift with group 0, and slice s takes
# bits 12 + 18 s to 29 + 18 s in group s mod 4.
proc group_clock {group} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        return shift_group_$group
    }
    return test_clk
}
proc chain_bits {group} {
    set bits {}
    if {$group == 0} {
        for {set bit 0} {$bit < 12} {incr bit} {
            lappend bits $bit
        }
    }
    foreach slice [list $group [expr {$group + 4}]] {
        for {set bit 0} {$bit < 18} {incr bit} {
            lappend bits [expr {12 + 18 * $slice + $bit}]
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
# With scan_en high every scan flop samples SI and every clock gate is held open
# by its test enable, so functional D inputs and gate enables are never sampled
# in this mode. The scan shift simulation holds scan_en high in every shift
# cycle, which is what this exception relies on.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
set_false_path -to [get_pins -of_objects $clock_gates -filter "lib_pin_name == ENA"]
# Inside each slice the functional inputs reach only functional D inputs.
set_false_path -to [get_pins {u_slice_*/in_valid u_slice_*/in_flit[*] u_slice_*/out_credit}]
set_false_path -to [get_pins {u_slice_*/ring_in_valid u_slice_*/ring_in_data[*]}]

# RESETS
# reset_sync holds its output inactive in scan mode. The ports still reach its
# clear pins, and that path is bounded, not timed.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]  ;# asynchronous assertion, bounded above
