source flow/setup.tcl
set build $::env(BUILD_DIR)
read_db $::env(ROUTE_IN)
foreach corner $::corners {
    read_spef -corner $corner $::env(ROUTE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set tree_sdc constraints/$::env(LEVEL).tree.sdc
if {[file exists $tree_sdc]} {
    read_sdc $tree_sdc
}
source flow/settings.tcl
set block [ord::get_db_block]
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35

puts "reroute: before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# SLEW ON THE ROUTED EXTRACTION
# The first ECO upsized 806 repeaters after its slew repair, and their larger
# inputs left 122 pins over the limit (S8). Repair runs again on the wires.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set wire_limit {}
if {[info exists ::env(MAX_WIRE_LENGTH)]} {
    set wire_limit [list -max_wire_length $::env(MAX_WIRE_LENGTH)]
}
# ROUTE_REPAIR = 0 leaves it out where an earlier step placed the repeaters
# by plan (the patch stage), since on the extraction the split nets read as
# short and the repair put its buffers at their far ends (D5).
if {![info exists ::env(ROUTE_REPAIR)] || $::env(ROUTE_REPAIR)} {
    repair_design -slew_margin 20 -cap_margin 10 {*}$wire_limit
}

# PLACEMENT
# Changed cells legalised, others locked
source flow/blocks.tcl
set locked {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
move_off_blocks
detailed_placement -max_displacement {100 100}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "reroute: $changed cells added or resized"

# WIRES
# Every signal wire is routed again on new global routes, because a detailed
# route over kept wires broke nets that the ECO had not touched.
global_connect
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
puts "reroute: wires of $routed nets removed"
global_route -congestion_iterations 50 -congestion_report_file $build/logs/reroute_congestion.rpt -verbose

set route_args [list -output_drc $build/logs/reroute_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $build/logs/reroute_antennas.rpt
if {![design_is_routed]} {
    error "reroute: unrouted nets remain"
}

# OUTPUTS
# The database goes out ahead of extraction, which drops the router's patches.
write_db $::env(ROUTE_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef [file rootname $::env(ROUTE_OUT)].spef
foreach corner $::corners {
    read_spef -corner $corner [file rootname $::env(ROUTE_OUT)].spef
}
puts "reroute: after"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
