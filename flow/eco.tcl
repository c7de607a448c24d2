source flow/setup.tcl
set build $::env(BUILD_DIR)
read_db $build/5_3_route.odb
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
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# Same layer adjustments as the global route stage, because without them setup
# fell by 22 to 28 ps on paths that repair had not touched.
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
if {![design_is_routed]} {
    error "eco: 5_3_route.odb is not routed"
}

# ECO ON THE ROUTED DATABASE
# OpenRCX with the platform's rules reads within 2.5 ps of the sign-off extraction.
proc extract_and_read {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}
extract_and_read $build/logs/5_4_eco_before.spef
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair only slew and hold when setup misses by more than 50 ps, because such a
# miss belongs to the tree and the placement, where moves cannot mend it.
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set repair_setup [expr {$setup_slack >= -50.0}]
if {!$repair_setup} {
    puts [format "eco: setup misses by %.1f ps, slew and hold only" [expr {-$setup_slack}]]
}

# Cells and places before the ECO
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# LOCKUP LATCH CLOCKS
# Buffer the clock of each lockup latch over 30 um from its driver, because that
# branch wire broke the clock slew limit (128 ps against 60 ps at TT).
set lockup_buffers 0
foreach inst [$block getInsts] {
    if {![string match DLL* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    lassign [$inst getLocation] lx ly
    set distance [ord::dbu_to_microns [expr {abs($dx - $lx) + abs($dy - $ly)}]]
    if {$distance < 30.0} {
        continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] eco_lockup_clkbuf_$lockup_buffers]
    set buffered [odb::dbNet_create $block eco_lockup_clk_$lockup_buffers]
    $buffered setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $clock_pin disconnect
    $clock_pin connect $buffered
    $buffer setLocation $dx $dy
    $buffer setPlacementStatus PLACED
    puts [format "eco: lockup latch %s was %.1f um from its clock driver, buffered" [$inst getName] $distance]
    incr lockup_buffers
}

# LEVEL STEPS BEFORE REPAIR
set level_steps flow/eco_first_$::env(LEVEL).tcl
if {[file exists $level_steps]} {
    source $level_steps
}

# SLEW AND TIMING
# Repair slew and setup with margins, because the reroute below moves slew by
# tens of picoseconds and setup by up to 28 ps. Hold comes last.
repair_design -slew_margin 20 -cap_margin 10 {*}$wire_limit
if {$repair_setup} {
    repair_timing -setup -setup_margin 25 -skip_gate_cloning
}

# REPEATERS
# At a level with blocks, repair splits the long wires into the slices with
# the smallest buffer that meets slew, and the bounded setup repairs leave
# them so: BUFx2 repeaters took 75 to 95 ps a segment into u_slice_3 (G9),
# where the spine budget counts 80 ps per 100 um with BUFx6f. Every wire
# buffer below BUFx6f takes it, and the swap is taken back if worst setup
# slack falls.
if {[llength $::env(BLOCK_LEFS)]} {
    set before_repeaters [sta::worst_slack_cmd max]
    set repeaters {}
    foreach inst [$block getInsts] {
        if {![string match wire* [$inst getName]]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^BUFx(2|3|4|4f)_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} {
            replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */BUFx6f_ASAP7_75t_$flavour] 0]
            lappend repeaters [list [$inst getName] $master]
        }
    }
    set after_repeaters [sta::worst_slack_cmd max]
    if {$after_repeaters < $before_repeaters} {
        foreach entry $repeaters {
            lassign $entry name master
            replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        }
        puts [format "eco: %d repeaters to BUFx6f took setup from %.1f to %.1f ps, taken back" \
            [llength $repeaters] [expr {$before_repeaters * 1e12}] [expr {$after_repeaters * 1e12}]]
    } else {
        puts [format "eco: %d repeaters to BUFx6f, setup from %.1f to %.1f ps" \
            [llength $repeaters] [expr {$before_repeaters * 1e12}] [expr {$after_repeaters * 1e12}]]
    }
}

unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 8 -max_buffer_percent 2

# LEVEL STEPS
set level_steps flow/eco_$::env(LEVEL).tcl
if {[file exists $level_steps]} {
    source $level_steps
}
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

# PLACEMENT
# Changed cells legalised, others locked
source flow/blocks.tcl
proc legalise_changed {} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_masters $name] || [dict get $::eco_masters $name] ne [[$inst getMaster] getName]} {
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {[llength $::env(BLOCK_LEFS)]} {
        move_off_blocks
        detailed_placement -max_displacement {100 100}
    } else {
        detailed_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
# Masters kept in place
proc remember_masters {} {
    set ::eco_masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
    }
}
set ::eco_masters [dict create]
dict for {name cell} $before {
    dict set ::eco_masters $name [lindex $cell 0]
}
legalise_changed

# SECOND REPAIR ON NEW GUIDES
# The repair above reads optimistic, because split nets keep their old extracted
# wires (+15.0 ps at repair, -7.0 ps after the route). Where the level sets
# ::eco_guide_margin, setup and hold are repaired again on fresh global routes,
# after the wire removal, because the global router skips nets that have wires.
global_route -end_incremental

# WIRES
# Remove every signal wire and route from the guides. A detailed route over the
# kept wires broke nets that the ECO had not touched.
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
puts "eco: wires of $routed nets removed"

if {[info exists ::eco_guide_margin] && $repair_setup} {
    global_route -congestion_iterations 50 -congestion_report_file $build/logs/eco_congestion.rpt -verbose
    estimate_parasitics -global_routing
    puts "eco: on the new guides"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    remember_masters
    global_route -start_incremental
    repair_timing -setup -setup_margin $::eco_guide_margin -skip_gate_cloning
    unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
    repair_timing -hold -hold_margin 8 -max_buffer_percent 2
    set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
    legalise_changed
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "eco: after the repair on the new guides"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] cells added, resized or moved"
global_connect

set_thread_count $::env(THREADS)
set route_args [list -output_drc $build/logs/eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $build/logs/eco_antennas.rpt
if {![design_is_routed]} {
    error "eco: unrouted nets remain"
}

# OUTPUTS
# Write the database ahead of extraction, which drops the router's patches and
# broke 15,000 via enclosures in the GDS. The threshold swaps read this SPEF.
write_db $build/5_4_eco.odb
extract_and_read $build/5_4_eco.spef
puts "eco: after"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
