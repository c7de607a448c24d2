source flow/setup.tcl
set build $::env(BUILD_DIR)
read_db $build/4_1_global.odb
read_sdc $::env(FLOW_SDC)
source flow/settings.tcl

# WIRE LENGTH
# Split long wires where the level sets a limit, because a hardened block's
# input pins carry no slew limit in its view. An unsplit 320 um wire into a far
# slice took 273 ps.
set wire_limit {}
if {[info exists ::env(MAX_WIRE_LENGTH)]} {
    set wire_limit [list -max_wire_length $::env(MAX_WIRE_LENGTH)]
}
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# Clock structure cells kept
# The clock multiplexers are kept only after slew repair, which stops with
# RSZ-3006 when it cannot buffer a net, such as scan_mode, that reaches a kept
# select pin.
proc keep_clock_cells {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
}
keep_clock_cells {delay_cell$}

# REPAIR
# One tie cell per load
repair_tie_fanout -separation 2.0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout -separation 2.0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design {*}$wire_limit
keep_clock_cells {(select_cell|select_inverter)$}
repair_timing -setup -setup_margin 0

# LEGALISATION
# With blocks, wire buffers over a block are legalised into the nearest channel
# or the spine, up to half a slice away, beyond the default 27 um reach.
if {[llength $::env(BLOCK_LEFS)]} {
    detailed_placement -max_displacement {100 100}
} else {
    detailed_placement
}
optimize_mirroring
check_placement -verbose

# SUPPLIES
global_connect
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "$open_supplies supply pins are unconnected"
}

# REPORTS
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $build/4_place.odb
