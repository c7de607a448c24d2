source flow/setup.tcl
set build $::env(BUILD_DIR)
read_db $build/4_1_global.odb
read_sdc $::env(FLOW_SDC)
source flow/settings.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# The delay line and the clock muxes are instantiated kit cells that set the
# stagger and the clock structure, so no repair may resize or remove them.
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {(delay_cell|select_cell|select_inverter)$} [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100

# LEGALISATION
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $build/4_place.odb
