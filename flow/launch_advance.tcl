# LAUNCH ADVANCE
# The slice's worst setup paths start at a few registers on late leaves: in R3
# the queue's head select registers were clocked at 303 ps at SS against an
# ungated mean of 290 ps, and every path from them into the decoder's first
# stage and the tracker's allocation registers missed. Such a register is
# clocked one level higher in the tree, from the input net of its leaf buffer,
# when the paths into it have the slack to give: its clock then arrives one
# leaf buffer earlier, and its outgoing paths gain that time. Hold out of it
# loses the same time and is repaired after.
#
# Arguments: the most registers to move, and the setup slack in ps that the
# paths into a register must keep after the move.
proc launch_advance {most keep} {
    set block [ord::get_db_block]
    set starts {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max 0] {
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $start]
        if {$iterm eq "" || $iterm eq "NULL"} {
            continue
        }
        set name [[$iterm getInst] getName]
        if {![dict exists $starts $name]} {
            dict set starts $name [expr {[get_property $path slack]}]
        }
    }
    set moved 0
    foreach name [dict keys $starts] {
        if {$moved >= $most} {
            break
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![regexp {^SDF} [[$inst getMaster] getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        set leaf_net [$clock_pin getNet]
        if {$leaf_net eq "NULL"} {
            continue
        }
        set leaf [gate_driver $leaf_net]
        if {$leaf eq "NULL" || ![regexp {^BUF} [[[$leaf getInst] getMaster] getName]]} {
            continue
        }
        set parent_net [[[$leaf getInst] findITerm A] getNet]
        set leaf_name [[$leaf getInst] getName]
        set clock_arrival [lindex [get_property [get_pins $name/CLK] arrival_max_rise] 0]
        set parent_arrival [lindex [get_property [get_pins $leaf_name/A] arrival_max_rise] 0]
        set advance [expr {($clock_arrival - $parent_arrival)}]
        set out_slack [dict get $starts $name]
        set in_slack 1e6
        foreach pin {D SI} {
            set paths [find_timing_paths -path_delay max -corner slow -to [get_pins $name/$pin] \
                           -group_path_count 1 -endpoint_path_count 1]
            if {[llength $paths]} {
                set in_slack [expr {min($in_slack, [get_property [lindex $paths 0] slack])}]
            }
        }
        if {$in_slack - $advance < $keep} {
            puts [format "launch advance: %s kept, out %.1f ps, in %.1f ps, leaf %.1f ps" \
                $name $out_slack $in_slack $advance]
            continue
        }
        $clock_pin disconnect
        $clock_pin connect $parent_net
        incr moved
        puts [format "launch advance: %s from %s to its input, out %.1f ps, in %.1f ps, about %.1f ps earlier" \
            $name $leaf_name $out_slack $in_slack $advance]
    }
    puts "launch advance: $moved registers moved"
}

# CAPTURE DELAY
# A register at the end of a setup miss whose own outgoing paths have time to
# spare is clocked later instead: delay buffers go in front of its clock pin
# alone, one at a time, while its incoming setup still misses, and a buffer is
# taken back if the paths out of it fall under the setup margin at SS or hold
# into it under the hold margin at FF. Registers with a path from an input or
# to an output port are left alone, since sign-off holds port registers near
# the mean clock arrival.
#
# Arguments: the most registers to delay, the most buffers a register, the
# setup slack in ps that its outgoing paths keep, and the hold slack in ps
# that its incoming paths (D and SI) keep.
proc skew_slacks {name} {
    set result {}
    set inputs [concat [get_pins $name/D] [get_pins $name/SI]]
    foreach {kind corner options} [list in slow [list -path_delay max -to $inputs] \
                                        out slow [list -path_delay max -from [get_pins $name/CLK]] \
                                        hold fast [list -path_delay min -to $inputs]] {
        set paths [find_timing_paths {*}$options -corner $corner -group_path_count 1 -endpoint_path_count 1]
        dict set result $kind [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
    }
    return $result
}

# Registers behind the functional inputs and ahead of the functional outputs,
# found through the netlist's combinational cells, as a dict of names without
# escapes
proc port_registers {} {
    set block [ord::get_db_block]
    set port_registers {}
    set forward {}
    set backward {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^(scan_|core_clk|ring_clk|test_clk|core_rst_n|ring_rst_n)} [$bterm getName]] ||
            [$bterm getNet] eq "NULL"} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            lappend forward [$bterm getNet]
        } else {
            lappend backward [$bterm getNet]
        }
    }
    set seen {}
    while {[llength $forward]} {
        set net [lindex $forward end]
        set forward [lrange $forward 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
                dict set port_registers [string map {\\ ""} $name] 1
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend forward [$out getNet]
                }
            }
        }
    }
    set seen {}
    while {[llength $backward]} {
        set net [lindex $backward end]
        set backward [lrange $backward 0 end-1]
        set driver [gate_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
            dict set port_registers [string map {\\ ""} $name] 1
            continue
        }
        foreach in [$inst getITerms] {
            if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
                lappend backward [$in getNet]
            }
        }
    }
    return $port_registers
}

proc capture_delay {most chain keep hold_keep} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
    set ends {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max 0] {
        set end [sta::sta_to_db_pin [get_property $path endpoint]]
        if {$end eq "" || $end eq "NULL"} {
            continue
        }
        lappend ends [list [[$end getInst] getName] [[$end getMTerm] getName]]
    }
    set port_registers [port_registers]
    puts "capture delay: [dict size $port_registers] port registers left alone"
    set delayed 0
    set buffers 0
    set prefix capture_delay_[clock seconds]
    foreach entry $ends {
        if {$delayed >= $most} {
            break
        }
        lassign $entry name pin
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![regexp {^SDF} [[$inst getMaster] getName]] || $pin ni {D SI}} {
            continue
        }
        if {[dict exists $port_registers [string map {\\ ""} $name]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        set before [skew_slacks $name]
        set added {}
        set slacks $before
        while {[llength $added] < $chain && [dict get $slacks in] < 0} {
            set net [$clock_pin getNet]
            lassign [$inst getLocation] x y
            set buffer [odb::dbInst_create $block $master ${prefix}_${delayed}_[llength $added]]
            set next [odb::dbNet_create $block ${prefix}_${delayed}_net_[llength $added]]
            $next setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $next
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            $clock_pin disconnect
            $clock_pin connect $next
            set trial [skew_slacks $name]
            if {[dict get $trial out] < $keep || [dict get $trial hold] < $hold_keep} {
                $clock_pin disconnect
                $clock_pin connect $net
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $next
                break
            }
            lappend added $buffer
            set slacks $trial
        }
        if {[llength $added]} {
            incr delayed
            incr buffers [llength $added]
            puts [format "capture delay: %s, %d buffers, setup in %.1f to %.1f ps, out %.1f to %.1f ps, hold in %.1f to %.1f ps" \
                $name [llength $added] [dict get $before in] [dict get $slacks in] [dict get $before out] \
                [dict get $slacks out] [dict get $before hold] [dict get $slacks hold]]
        }
    }
    puts "capture delay: $delayed registers, $buffers buffers"
}
