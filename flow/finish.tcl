source flow/setup.tcl
set build $::env(BUILD_DIR)
read_db $build/[expr {[info exists ::env(FINISH_SOURCE)] ? $::env(FINISH_SOURCE) : {5_5_vt}}].odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set tree_sdc constraints/$::env(LEVEL).tree.sdc
if {[file exists $tree_sdc]} {
    read_sdc $tree_sdc
}
source flow/settings.tcl

# FILL
# Plain fillers of each flavour's own implant, because decap cells placed after
# routing can break spacing to the wires above them.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement -verbose
global_connect

# NAMES
# Suffix every net named like an instance, because such a name stops Verilog
# readers. Any clash left stops the stage.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set net [$block findNet [$inst getName]]
    if {$net ne "NULL" && [$block findNet [$inst getName]_net] eq "NULL"} {
        puts "names: net [$net getName] renamed [$inst getName]_net"
        $net rename [$inst getName]_net
    }
}
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        error "net and instance share the name [$inst getName]"
    }
}

# OUTPUTS
# Write the database and DEF before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_power.v

# EXTRACTION AND REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
