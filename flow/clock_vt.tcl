source flow/setup.tcl
set build $::env(BUILD_DIR)
read_db $::env(CLOCKVT_IN)
# The useful-skew stage's own extraction of the same wires: this stage changes
# no wire, so the extraction stands.
foreach corner $::corners {
    read_spef -corner $corner [file rootname $::env(CLOCKVT_IN)].spef
}
# The functional SDC, as in sign-off's func mode
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL).func.sdc
source flow/settings.tcl
set block [ord::get_db_block]

# CLOCK BRANCH THRESHOLD SWAP
# The useful-skew stage left one branch with a setup miss of 0.86 ps at SS
# (S6 on E7): residual_1's SRAM read into the requantizer's stage 1 registers,
# whose clock gate (requant.p1_gate) E7 did not move. Every cell of those
# paths is already SLVT. A routed branch is moved later without new wires by
# giving buffers of its tree a slower threshold twin, which has the same
# footprint, pins and wires: the buffer in front of the gate, if it drives the
# gate alone, and those from the gate down to the worst endpoint. The gate
# itself is left as it is. Each flavour is timed, and the one with the largest
# of the smallest slack among setup into and out of the branch's registers
# and the gate's enable at SS, and hold into and out of them at FF less 2 ps
# (hold inside a block read a few ps worse in flat timing than alone), is
# kept.
set gates {requant.p1_gate.gate_cell}
set flavours {SL L R}

proc slack_of {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return 1e6
    }
    return [get_property [lindex $paths 0] slack]
}
proc branch_slacks {regs enable} {
    set into [expr {min([slack_of -path_delay max -to $regs -corner slow], [slack_of -path_delay max -to $enable -corner slow])}]
    set out [slack_of -path_delay max -from $regs -corner slow]
    set hold_into [expr {min([slack_of -path_delay min -to $regs -corner fast], [slack_of -path_delay min -to $enable -corner fast])}]
    set hold_out [slack_of -path_delay min -from $regs -corner fast]
    return [list $into $out $hold_into $hold_out]
}
# The buffer that drives a net, if the net's only other pin is the given one
proc sole_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}
proc branch_sinks {iterm} {
    set sinks {}
    set pending [list [$iterm getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            } else {
                lappend sinks [$inst getName]
            }
        }
    }
    return $sinks
}
proc flavour_of {master} {
    if {![regexp {^(BUF[^_]*)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} {
        return ""
    }
    return [list $base $flavour]
}

puts "clock vt: before"
report_worst_slack -max
report_worst_slack -min
report_tns
foreach gate_name $gates {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        error "clock vt: $gate_name not found"
    }
    # One name at a time: a list of names with brackets matches nothing
    set regs {}
    foreach name [branch_sinks [$gate findITerm GCLK]] {
        lappend regs {*}[get_cells $name]
    }
    set enable [get_pins $gate_name/ENA]
    if {![llength $regs]} {
        error "clock vt: no registers behind $gate_name"
    }
    lassign [branch_slacks $regs $enable] into out hold_into hold_out
    puts [format "clock vt: %s, %d registers, before: setup in %.2f out %.2f ps (SS), hold in %.2f out %.2f ps (FF)" \
        $gate_name [llength $regs] $into $out $hold_into $hold_out]
    # The buffer in front of the gate, if it drives the gate alone, and the
    # buffers from the gate down to the clock pin of the branch's worst setup
    # endpoint at SS
    set cells {}
    set front [sole_driver [$gate findITerm CLK]]
    if {$front ne ""} {
        lappend cells $front
    }
    set worst [find_timing_paths -path_delay max -to $regs -corner slow -group_path_count 1 -endpoint_path_count 1]
    set endpoint [get_full_name [get_cells -of_objects [get_property [lindex $worst 0] endpoint]]]
    set path {}
    set iterm [[$block findInst [string map {[ \\[ ] \\]} $endpoint]] findITerm CLK]
    while {1} {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || $driver eq $gate} {
            break
        }
        set path [linsert $path 0 $driver]
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} {
            break
        }
    }
    lappend cells {*}$path
    set names {}
    set bases {}
    foreach inst $cells {
        set parts [flavour_of [[$inst getMaster] getName]]
        if {$parts eq ""} {
            continue
        }
        lappend names [$inst getName]
        lappend bases [lindex $parts 0]
        puts "clock vt: $gate_name: [$inst getName] is [[$inst getMaster] getName]"
    }
    if {![llength $names]} {
        error "clock vt: $gate_name has no buffer on its worst endpoint's clock path"
    }
    # One pass over the buffers from the root down: each takes the flavour
    # with the best score, the buffers before it keeping theirs
    set best_score -1e9
    foreach name $names base $bases {
        set best [get_property [get_cells $name] ref_name]
        foreach flavour $flavours {
            set cell ${base}_ASAP7_75t_$flavour
            replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
            lassign [branch_slacks $regs $enable] into out hold_into hold_out
            set score [expr {min($into, $out, $hold_into - 2.0, $hold_out - 2.0)}]
            puts [format "clock vt: %s as %s: setup in %.2f out %.2f ps (SS), hold in %.2f out %.2f ps (FF)" \
                $name $cell $into $out $hold_into $hold_out]
            if {$score > $best_score} {
                set best $cell
                set best_score $score
            }
        }
        replace_cell [get_cells $name] [lindex [get_lib_cells */$best] 0]
        puts "clock vt: $name takes $best"
    }
    if {$best_score <= 0.0} {
        error [format "clock vt: %s: no choice leaves positive slack (best %.2f ps)" $gate_name $best_score]
    }
}

# REPORTS
puts "clock vt: after"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
write_db $::env(CLOCKVT_OUT)
