source flow/setup.tcl
set build $::env(BUILD_DIR)
read_db $::env(SKEW_IN)
# The routed database's own extraction, unless SKEW_SPEF names one of the same
# wires (the final stage's extraction differs only by filler cells).
if {[info exists ::env(SKEW_SPEF)]} {
    set spef $::env(SKEW_SPEF)
} else {
    set spef $build/logs/5_6_skew_before.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
}
foreach corner $::corners {
    read_spef -corner $corner $spef
}
# The functional SDC, as in sign-off's func mode: the flow SDC leaves scan_en
# free, and its shift paths at the core period read -187 ps into the branch.
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL).func.sdc
source flow/settings.tcl
set block [ord::get_db_block]
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35

# USEFUL SKEW ON TWO BRANCHES
# Four ECOs on the data paths missed the slice's setup by 7.0 to 20.8 ps,
# because each full reroute moved the near-critical paths by several ps
# (E2 to E6). The misses sit on two clock branches (S5 on E4):
# - the decoder's stage 1 registers, behind their own clock gate, are clocked
#   54 ps before the queue registers that launch into them (-7.0 ps in, +18.2
#   ps out at SS);
# - one requantizer register behind an SRAM read (-2.3 ps in, +451 ps out).
# A buffer in front of each branch's clock pin moves the branch later. The
# buffer is chosen from the candidates below for the largest of the smallest
# slack among setup into and out of the branch at SS and hold into and out of
# it at FF less 2 ps, because hold inside a block read a few ps worse in flat
# timing than alone.
# The nets of the two pins get new guides from the incremental global route,
# and every other net keeps its guide.
set branches {
    stage1 {decoder.stage1_gate.gate_cell/CLK decoder.stage1_*_reg}
    overflow {requant.lane[3].datapath.p1_overflow_reg/CLK requant.lane[3].datapath.p1_overflow_reg}
}
set candidates {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L}

proc slack_of {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return 1e6
    }
    return [get_property [lindex $paths 0] slack]
}
proc branch_slacks {regs} {
    set into [slack_of -path_delay max -to $regs -corner slow]
    set out [slack_of -path_delay max -from $regs -corner slow]
    set hold_into [slack_of -path_delay min -to $regs -corner fast]
    set hold_out [slack_of -path_delay min -from $regs -corner fast]
    return [list $into $out $hold_into $hold_out]
}

puts "skew: before"
report_worst_slack -max
report_worst_slack -min
report_tns
global_route -start_incremental
set touched {}
dict for {branch spec} $branches {
    lassign $spec pin_name reg_pattern
    set pin [get_pins $pin_name]
    set regs [get_cells $reg_pattern]
    if {![llength $pin] || ![llength $regs]} {
        error "skew: $branch: $pin_name or $reg_pattern not found"
    }
    lassign [branch_slacks $regs] into out hold_into hold_out
    puts [format "skew: %s before, setup in %.1f out %.1f ps (SS), hold in %.1f out %.1f ps (FF), %d registers" \
        $branch $into $out $hold_into $hold_out [llength $regs]]
    set iterm [sta::sta_to_db_pin $pin]
    set old_net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    set name skew_$branch
    insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $candidates 0]] 0] -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
    # insert_buffer may append a number to the names given, so the new cell is
    # found from the pin's new net.
    set new_net [$iterm getNet]
    set new_inst ""
    foreach other [$new_net getITerms] {
        if {[$other isOutputSignal]} {
            set new_inst [$other getInst]
        }
    }
    if {$new_inst eq "" || $new_net eq $old_net} {
        error "skew: $branch: no buffer in front of $pin_name"
    }
    set name [$new_inst getName]
    set best ""
    set best_score -1e9
    foreach cell $candidates {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
        lassign [branch_slacks $regs] into out hold_into hold_out
        set score [expr {min($into, $out, $hold_into - 2.0, $hold_out - 2.0)}]
        puts [format "skew: %s with %s, setup in %.1f out %.1f ps (SS), hold in %.1f out %.1f ps (FF)" \
            $branch $cell $into $out $hold_into $hold_out]
        if {$score > $best_score} {
            set best $cell
            set best_score $score
        }
    }
    if {$best_score <= 0.0} {
        error [format "skew: %s: no candidate leaves positive slack (best %.1f ps)" $branch $best_score]
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$best] 0]
    puts "skew: $branch takes $best"
    lappend touched $old_net $new_net
}

# PLACEMENT
# The new buffers legalised, every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {![string match skew_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {20 20}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

# WIRES
# Every signal wire is removed and routed again from its guide, the touched
# nets' from their new ones. A detailed route over the kept wires of the
# untouched nets grew to 27 GB on this slice and was ended by the kernel.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr routed
    }
}
puts "skew: wires of $routed nets removed, [llength $touched] of them touched"
global_connect
set route_args [list -output_drc $build/logs/skew_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
if {![design_is_routed]} {
    error "skew: unrouted nets remain"
}

# OUTPUTS
# The database goes out ahead of extraction, which drops the router's patches.
write_db $::env(SKEW_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef [file rootname $::env(SKEW_OUT)].spef
foreach corner $::corners {
    read_spef -corner $corner [file rootname $::env(SKEW_OUT)].spef
}
puts "skew: after"
dict for {branch spec} $branches {
    lassign $spec pin_name reg_pattern
    lassign [branch_slacks [get_cells $reg_pattern]] into out hold_into hold_out
    puts [format "skew: %s after, setup in %.1f out %.1f ps (SS), hold in %.1f out %.1f ps (FF)" \
        $branch $into $out $hold_into $hold_out]
}
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
