source flow/setup.tcl
set build $::env(BUILD_DIR)
read_db $build/5_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set tree_sdc constraints/$::env(LEVEL).tree.sdc
if {[file exists $tree_sdc]} {
    read_sdc $tree_sdc
}
source flow/settings.tcl

# WIRE LENGTH
# Split as in placement
set wire_limit {}
if {[info exists ::env(MAX_WIRE_LENGTH)]} {
    set wire_limit [list -max_wire_length $::env(MAX_WIRE_LENGTH)]
}
set block [ord::get_db_block]

# Keep the delay line fixed but release the clock muxes and select inverters,
# because repair must buffer the long select nets in front of their pins.
foreach inst [$block getInsts] {
    if {[regexp {delay_cell$} [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    } elseif {[regexp {(select_cell|select_inverter)$} [$inst getName]]} {
        unset_dont_touch [get_cells [$inst getName]]
    }
}

# LAYERS
# Derate M2 and M3 further, because pin access takes tracks there that the
# global router cannot see.
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/logs/congestion.rpt -verbose

# REPAIR
# Route again in full after each repair. With blocks the incremental route
# failed with GRT-0116 on wire buffers in the narrow channels, and on the slice
# the detailed placement inside an incremental route stopped with a segfault
# in the router's dirty-net callback.
source flow/blocks.tcl

proc route_repaired {report} {
    if {[llength $::env(BLOCK_LEFS)]} {
        move_off_blocks
        detailed_placement -max_displacement {100 100}
    } else {
        detailed_placement
    }
    global_route -congestion_iterations 50 -congestion_report_file $report -verbose
}

repair_design {*}$wire_limit
route_repaired $build/logs/congestion_repair_design.rpt

estimate_parasitics -global_routing
# With blocks, bound setup repair as after the tree and remove no buffers.
# Unbuffering took out wire buffers on the spine's long wires and worsened the
# worst path from -210.2 to -253.5 ps.
if {[llength $::env(BLOCK_LEFS)]} {
    repair_timing -setup -setup_margin 0 -skip_gate_cloning -sequence "vt_swap,sizeup,swap,buffer" -max_iterations 300
} else {
    repair_timing -setup -setup_margin 0
}
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
route_repaired $build/logs/congestion_repair_timing.rpt

# No slew repair after the last route, because one stopped in repair_design's
# own legalisation on wire buffers over a slice. The ECO stage repairs slew
# once setup is within 50 ps.
check_placement -verbose

# ANTENNAS
repair_antennas -iterations 5
check_placement -verbose

# SUPPLIES
global_connect

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $build/5_2_grt.odb
