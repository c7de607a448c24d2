source flow/setup.tcl
set build $::env(BUILD_DIR)
# Stages read and written: the ECO stage's by default, the routed patch's where
# the Makefile names them (VT_IN, VT_SPEF, VT_OUT)
proc stage_name {variable default} {
    return [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
}
read_db $build/[stage_name VT_IN 5_4_eco].odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set tree_sdc constraints/$::env(LEVEL).tree.sdc
if {[file exists $tree_sdc]} {
    read_sdc $tree_sdc
}
source flow/settings.tcl
set block [ord::get_db_block]

# PARASITICS
# Read the routing stage's extraction, because extracting here would drop the
# router's patches from the database written below.
foreach corner $corners {
    read_spef -corner $corner $build/[stage_name VT_SPEF 5_4_eco].spef
}
puts "vt swap: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# SWAPS
# A logic cell on a failing path takes its SLVT twin, which shares its footprint
# and pins. Sequential cells and the clock tree keep theirs. A level that misses
# setup by more than 50 ps is left alone.
set margin 3.0
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set swapped 0
set recovered 0
if {$setup_slack < -50.0} {
    puts [format "vt swap: setup misses by %.1f ps, no swaps" [expr {-$setup_slack}]]

    # THRESHOLD RECOVERY
    # The bounded setup repairs of the tree and global route stages swap cells
    # to SLVT on paths that moves cannot close, and others that end with
    # slack to spare (the top of D3 held 28.56% SLVT). A logic cell whose
    # output keeps 100 ps of setup slack takes its LVT twin back, which adds a
    # few ps to each path through it. A batch that costs worst slack more than
    # 1 ps, or total negative slack more than 1%, is taken back.
    set total_slack [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    foreach threshold {200 150 100} {
        set batch {}
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
                continue
            }
            if {[regexp {^(DFF|SDF|DLL|DHL|ICG|TAPCELL|FILL|DECAP)} $base]} {
                continue
            }
            set slack_ok 1
            set has_output 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set has_output 1
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
                    set slack_ok 0
                    break
                }
                set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
                set slack [get_property $pin slack_max]
                if {$slack eq "" || $slack eq "INF" || $slack * 1e12 < $threshold} {
                    set slack_ok 0
                    break
                }
            }
            if {$has_output && $slack_ok && [llength [get_lib_cells -quiet */${base}_ASAP7_75t_L]]} {
                lappend batch [list [$inst getName] $master ${base}_ASAP7_75t_L]
            }
        }
        foreach entry $batch {
            lassign $entry name old_master new_master
            replace_cell [get_cells $name] [lindex [get_lib_cells */$new_master] 0]
        }
        set after [expr {[sta::worst_slack_cmd max] * 1e12}]
        set total_after [expr {[sta::total_negative_slack_cmd max] * 1e12}]
        if {$after < $setup_slack - 1.0 || $total_after < 1.01 * $total_slack} {
            foreach entry $batch {
                lassign $entry name old_master new_master
                replace_cell [get_cells $name] [lindex [get_lib_cells */$old_master] 0]
            }
            puts [format "vt swap: %d cells over %d ps took setup to %.2f ps and its total to %.1f ps, taken back" \
                [llength $batch] $threshold $after $total_after]
            break
        }
        incr recovered [llength $batch]
        puts [format "vt swap: %d cells over %d ps back to LVT, setup %.2f ps, total %.1f ps, hold %.2f ps" \
            [llength $batch] $threshold $after $total_after [expr {[sta::worst_slack_cmd min] * 1e12}]]
    }
} else {
    for {set pass 1} {$pass <= 20} {incr pass} {
        set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
        if {![llength $paths]} {
            break
        }
        set candidates [dict create]
        foreach path $paths {
            foreach point [get_property $path points] {
                set inst [get_cells -quiet -of_objects [get_property $point pin]]
                if {![llength $inst]} {
                    continue
                }
                set master [get_property $inst ref_name]
                if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavour]} {
                    continue
                }
                if {[regexp {^(DFF|SDF|DLL|DHL|ICG|TAPCELL|FILL|DECAP)} $base]} {
                    continue
                }
                set db_inst [$block findInst [get_full_name $inst]]
                set output_net NULL
                foreach iterm [$db_inst getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set output_net [$iterm getNet]
                    }
                }
                if {$output_net ne "NULL" && [$output_net getSigType] eq "CLOCK"} {
                    continue
                }
                dict set candidates [get_full_name $inst] ${base}_ASAP7_75t_SL
            }
        }
        if {![dict size $candidates]} {
            break
        }
        dict for {name target} $candidates {
            if {[llength [get_lib_cells -quiet */$target]]} {
                replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
                incr swapped
            }
        }
        puts [format "vt swap: pass %d, %d paths under %.1f ps, %d cells so far, setup %.2f ps, hold %.2f ps" \
            $pass [llength $paths] $margin $swapped [expr {[sta::worst_slack_cmd max] * 1e12}] \
            [expr {[sta::worst_slack_cmd min] * 1e12}]]
    }
}
puts "vt swap: $swapped cells swapped to SLVT, $recovered back to LVT"

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
write_db $build/[stage_name VT_OUT 5_5_vt].odb
