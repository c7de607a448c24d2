source flow/setup.tcl
set build $::env(BUILD_DIR)
read_db $build/$::env(VT_IN).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/settings.tcl
source flow/gate_balance.tcl
source flow/launch_advance.tcl
set block [ord::get_db_block]

# PARASITICS
# The routing stage's extraction stands, because no stage since has changed a
# wire, and this one changes none either.
foreach corner $corners {
    read_spef -corner $corner $build/$::env(VT_SPEF).spef
}
puts "clock vt: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# CLOCK BUFFER THRESHOLD SWAP
# After the threshold stages the last setup misses of the routed slice can sit
# on paths whose cells and registers are all SLVT already, with the capture
# registers' outgoing paths far from their limit. Their capture clock is then
# moved later without new wires: a clock buffer on the way from the register's
# clock pin up to its clock gate or the clock port takes a slower threshold
# twin (LVT, then RVT), which has the same footprint, pins and wires. The
# buffers are tried from the register's leaf upwards. For each, every flavour
# is timed on all the registers below it, and the one kept gives the largest
# of the smallest setup slack into and out of them at SS while their hold
# slack into and out of them at FF stays at 5 ps or above, or no lower than
# before where it was lower. A swap that does not raise that smallest setup
# slack is taken back. The walk for an endpoint stops at the first buffer
# whose swap clears the margin.
set margin 3.0
set hold_floor 5.0
set flavours {SL L R}

proc slack_of {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return 1e6
    }
    return [get_property [lindex $paths 0] slack]
}
# Registers below a clock net, through buffers
proc branch_sinks {net} {
    set sinks {}
    set pending [list $net]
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
proc branch_slacks {regs} {
    set pins {}
    foreach reg $regs {
        foreach pin [get_pins -of_objects $reg] {
            if {[get_property $pin lib_pin_name] eq "CLK"} {
                lappend pins $pin
            }
        }
    }
    set setup [expr {min([slack_of -path_delay max -to $regs -corner slow], [slack_of -path_delay max -from $pins -corner slow])}]
    set hold [expr {min([slack_of -path_delay min -to $regs -corner fast], [slack_of -path_delay min -from $pins -corner fast])}]
    return [list $setup $hold]
}
# Clock buffers from a register's clock pin up to the first cell that is not
# a buffer
proc clock_buffers {inst} {
    set buffers {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^BUF[^_]*_ASAP7_75t_(SL|L|R)$} [[$driver getMaster] getName]]} {
            break
        }
        lappend buffers $driver
        set net [[$driver findITerm A] getNet]
    }
    return $buffers
}

set tried [dict create]
set kept 0
for {set pass 1} {$pass <= 5} {incr pass} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin]
    # Database names: the timing names drop the escapes of the brackets
    set endpoints {}
    foreach path $paths {
        set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
        if {$iterm ne "" && $iterm ne "NULL" && [[$iterm getInst] findITerm CLK] ne "NULL"} {
            lappend endpoints [[$iterm getInst] getName]
        }
    }
    if {![llength $endpoints]} {
        break
    }
    set changed 0
    foreach name [lsort -unique $endpoints] {
        set inst [$block findInst $name]
        if {[slack_of -path_delay max -to [get_cells $name] -corner slow] >= $margin} {
            continue
        }
        foreach buffer [clock_buffers $inst] {
            set buffer_name [$buffer getName]
            if {[dict exists $tried $buffer_name]} {
                continue
            }
            dict set tried $buffer_name 1
            regexp {^(BUF[^_]*)_ASAP7_75t_(SL|L|R)$} [[$buffer getMaster] getName] -> base old
            set regs {}
            foreach sink [branch_sinks [[$buffer findITerm Y] getNet]] {
                lappend regs {*}[get_cells $sink]
            }
            lassign [branch_slacks $regs] setup_before hold_before
            set best [list $old $setup_before $hold_before]
            foreach flavour $flavours {
                if {$flavour eq $old || ![llength [get_lib_cells -quiet */${base}_ASAP7_75t_$flavour]]} {
                    continue
                }
                replace_cell [get_cells $buffer_name] [lindex [get_lib_cells */${base}_ASAP7_75t_$flavour] 0]
                lassign [branch_slacks $regs] setup hold
                if {$hold >= min($hold_floor, $hold_before) && $setup > [lindex $best 1] + 0.1} {
                    set best [list $flavour $setup $hold]
                }
            }
            lassign $best flavour setup hold
            replace_cell [get_cells $buffer_name] [lindex [get_lib_cells */${base}_ASAP7_75t_$flavour] 0]
            puts [format "clock vt: %s (%d registers, for %s) %s to %s, setup %.2f to %.2f ps (SS), hold %.2f to %.2f ps (FF)" \
                $buffer_name [llength $regs] $name $old $flavour $setup_before $setup $hold_before $hold]
            if {$flavour ne $old} {
                incr kept
                incr changed
            }
            if {[slack_of -path_delay max -to [get_cells $name] -corner slow] >= $margin} {
                break
            }
        }
    }
    puts [format "clock vt: pass %d, %d endpoints under %.1f ps, %d buffers swapped so far, setup %.2f ps, hold %.2f ps" \
        $pass [llength [lsort -unique $endpoints]] $margin $kept [expr {[sta::worst_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}]]
    if {!$changed} {
        break
    }
}
# PORT WINDOW
# Sign-off holds the clock arrival of each port register at SS within
# 47.05 ps of the mean of all port registers. The routed patch clocks some
# port registers from higher in their branch within 40 ps of its mean, and
# its new wires then move them: the first sign-off run of R5 (S20) read
# queue.port_word[4] 49.2 ps early. A port register more than 40 ps below
# the mean has the clock buffers above it, from its leaf upwards, tried
# with slower twins as in the setup step above, and the first flavour that
# brings it inside the window is kept if setup and hold of the registers
# below that buffer stay as bounded there. This step follows the setup step,
# whose later capture clocks give the early port registers' outgoing paths
# the room that the move takes. A late one is reported alone.
set window 40.0
# Clock arrivals at SS of the core_clk registers, as the constraints' latency
# procedure reads them, and their mean. The mean is taken over all of them:
# over the port registers that this netlist walk finds it read 279.9 ps on
# R5, where sign-off's own set of 297 read 298 ps (S20) and all core_clk
# registers 297.8 ps. The ring ports' registers have a window of their own
# on ring_clk.
proc core_arrivals {} {
    set arrivals [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
        if {[regexp {^(.*)/CLK$} [get_full_name $pin] -> name]} {
            dict set arrivals $name [expr {[dict get $corners slow] * 1e12}]
        }
    }
    return $arrivals
}
proc port_arrivals {} {
    set ports [port_registers]
    set all [core_arrivals]
    set arrivals [dict create]
    dict for {name arrival} $all {
        if {[dict exists $ports $name]} {
            dict set arrivals $name $arrival
        }
    }
    if {![dict size $arrivals]} {
        error "clock vt: no port register found on core_clk"
    }
    return [list $arrivals [mean [dict values $all]]]
}
lassign [port_arrivals] arrivals port_mean
dict for {name arrival} $arrivals {
    if {abs($arrival - $port_mean) <= $window} {
        continue
    }
    if {$arrival > $port_mean} {
        puts [format "clock vt: port register %s late, %.1f ps against a mean of %.1f ps" $name $arrival $port_mean]
        continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    set fixed 0
    foreach buffer [clock_buffers $inst] {
        set buffer_name [$buffer getName]
        regexp {^(BUF[^_]*)_ASAP7_75t_(SL|L|R)$} [[$buffer getMaster] getName] -> base old
        set regs {}
        foreach sink [branch_sinks [[$buffer findITerm Y] getNet]] {
            lappend regs {*}[get_cells $sink]
        }
        lassign [branch_slacks $regs] setup_before hold_before
        set chosen $old
        foreach flavour [lrange $flavours [expr {[lsearch $flavours $old] + 1}] end] {
            if {![llength [get_lib_cells -quiet */${base}_ASAP7_75t_$flavour]]} {
                continue
            }
            replace_cell [get_cells $buffer_name] [lindex [get_lib_cells */${base}_ASAP7_75t_$flavour] 0]
            lassign [branch_slacks $regs] setup hold
            set moved [dict get [lindex [port_arrivals] 0] $name]
            if {$setup >= min($margin, $setup_before) && $hold >= min($hold_floor, $hold_before) &&
                $port_mean - $moved <= $window} {
                set chosen $flavour
                break
            }
        }
        replace_cell [get_cells $buffer_name] [lindex [get_lib_cells */${base}_ASAP7_75t_$chosen] 0]
        dict set tried $buffer_name 1
        if {$chosen ne $old} {
            lassign [branch_slacks $regs] setup hold
            puts [format "clock vt: %s (%d registers, port register %s) %s to %s, arrival %.1f to %.1f ps, mean %.1f ps, setup %.2f to %.2f ps (SS), hold %.2f to %.2f ps (FF)" \
                $buffer_name [llength $regs] $name $old $chosen $arrival \
                [dict get [lindex [port_arrivals] 0] $name] $port_mean $setup_before $setup $hold_before $hold]
            incr kept
            set fixed 1
            break
        }
    }
    if {!$fixed} {
        puts [format "clock vt: port register %s early, %.1f ps against a mean of %.1f ps, no buffer above it moves it inside %.1f ps" \
            $name $arrival $port_mean $window]
    }
}
lassign [port_arrivals] arrivals port_mean
set spread 0.0
dict for {name arrival} $arrivals {
    set spread [expr {max($spread, abs($arrival - $port_mean))}]
}
puts [format "clock vt: port registers within %.1f ps of their mean of %.1f ps" $spread $port_mean]

puts "clock vt: $kept clock buffers swapped"

# REPORTS
puts "clock vt: after"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $build/$::env(VT_OUT).odb
