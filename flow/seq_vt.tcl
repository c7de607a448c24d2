source flow/setup.tcl
set build $::env(BUILD_DIR)
# Stages read and written: after the first threshold stage by default, after
# the routed patch's where the Makefile names them (VT_IN, VT_SPEF, VT_OUT)
proc stage_name {variable default} {
    return [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
}
read_db $build/[stage_name VT_IN 5_5_vt].odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/settings.tcl
set block [ord::get_db_block]

# PARASITICS
# The routing stage's extraction stands, because no stage since has changed a wire.
foreach corner $corners {
    read_spef -corner $corner $build/[stage_name VT_SPEF 5_4_eco].spef
}
puts "seq vt: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# REGISTER THRESHOLD SWAP
# The detailed route does not give the same wires on every run, so the last
# setup misses land on different paths each time, and no stage can name them
# ahead. The data paths' cells are SLVT after the threshold stage. The
# registers at both ends of each path still under the margin take their SLVT
# twin, with the same footprint and pins, which shortens clock to output and
# setup time and needs no new wire. A swap is kept only where it raises the
# smaller of the setup slacks into and out of the register at SS, and leaves
# the hold slacks into and out of it at FF no lower than 5 ps, or than before
# where they were already lower. Hold read a few ps worse in flat timing than
# in the slice alone.
set margin 3.0
set hold_floor 5.0

proc slack_of {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return 1e6
    }
    return [get_property [lindex $paths 0] slack]
}
proc register_slacks {cell} {
    set setup [expr {min([slack_of -path_delay max -to $cell -corner slow], [slack_of -path_delay max -from $cell -corner slow])}]
    set hold [expr {min([slack_of -path_delay min -to $cell -corner fast], [slack_of -path_delay min -from $cell -corner fast])}]
    return [list $setup $hold]
}
proc slvt_twin {cell} {
    set master [get_property $cell ref_name]
    if {![regexp {^((SDF|DFF)[^_]*)_ASAP7_75t_(L|R)$} $master -> base]} {
        return ""
    }
    if {![llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]]} {
        return ""
    }
    return ${base}_ASAP7_75t_SL
}

set tried [dict create]
set kept 0
for {set pass 1} {$pass <= 5} {incr pass} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin]
    set registers {}
    foreach path $paths {
        foreach end {startpoint endpoint} {
            set cell [get_cells -quiet -of_objects [get_property $path $end]]
            if {![llength $cell]} {
                continue
            }
            set name [get_full_name $cell]
            if {[dict exists $tried $name] || [slvt_twin $cell] eq ""} {
                continue
            }
            dict set tried $name 1
            lappend registers $name
        }
    }
    if {![llength $registers]} {
        break
    }
    foreach name $registers {
        set cell [get_cells $name]
        set old [get_property $cell ref_name]
        set new [slvt_twin $cell]
        lassign [register_slacks $cell] setup_before hold_before
        replace_cell $cell [lindex [get_lib_cells */$new] 0]
        lassign [register_slacks $cell] setup_after hold_after
        set keep [expr {$setup_after > $setup_before + 0.1 && $hold_after >= min($hold_floor, $hold_before)}]
        if {!$keep} {
            replace_cell $cell [lindex [get_lib_cells */$old] 0]
        } else {
            incr kept
        }
        puts [format "seq vt: %s %s to %s, setup %.2f to %.2f ps (SS), hold %.2f to %.2f ps (FF), %s" \
            $name $old $new $setup_before $setup_after $hold_before $hold_after [expr {$keep ? "kept" : "taken back"}]]
    }
    puts [format "seq vt: pass %d, %d paths under %.1f ps, %d registers kept so far, setup %.2f ps, hold %.2f ps" \
        $pass [llength $paths] $margin $kept [expr {[sta::worst_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
puts "seq vt: $kept registers swapped to SLVT"

# SLEW DRIVERS
# A driver whose load pin is over the slew limit takes its SLVT twin, the same
# footprint with a stronger output stage, where that clears the pin.
with_output_to_variable slew_report {
    report_check_types -max_slew -violators
}
set slew_pins {}
foreach line [split $slew_report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        lappend slew_pins [get_pins $name]
    }
}
if {[string match *VIOLATED* $slew_report] && ![llength $slew_pins]} {
    error "seq vt: slew violators reported but none read:\n$slew_report"
}
foreach pin $slew_pins {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        set old [get_property $cell ref_name]
        if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $old -> base] || ![llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]]} {
            puts "seq vt: [get_full_name $pin] over the slew limit, driver [get_full_name $cell] ($old) has no faster twin"
            continue
        }
        replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
        puts "seq vt: [get_full_name $pin] over the slew limit, driver [get_full_name $cell] $old to ${base}_ASAP7_75t_SL"
    }
}

# REPORTS
puts "seq vt: after"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $build/[stage_name VT_OUT 5_6_seqvt].odb
