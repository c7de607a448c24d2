# GATE BALANCE
# The tree builder counts each clock gate's own subtree short, so the registers
# behind a gate arrive before the ungated ones. In R3 the decoder's first stage,
# whose setup paths from the queue's head select were the worst, was 35 ps
# early after the tree stage and 75 ps early after the route, and the
# requantizer's p1 stage behind the residual SRAM's read missed as well. Each gate
# whose registers arrive, on average, more than the tolerance before the mean
# of the ungated registers gets delay buffers in front of its clock pin. Arrivals
# are the mean of early and late at the slow corner, as in the sign-off SDC
# procedures.
#
# The slice's tree stage balances on placement estimates in three passes. The
# ECO stage balances once more on the routed extraction, in one pass, since the
# new buffers' nets have no extraction until the reroute.
proc gate_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc gate_of {iterm} {
    # The clock gate that drives a register's clock net through buffers, or NULL
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [gate_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^ICG} $master]} {
            return [$driver getInst]
        }
        if {![regexp {^BUF} $master]} {
            return NULL
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return NULL
}

proc gate_arrivals {} {
    # {gates {gate {arrivals}} free {arrivals}} in ps, core_clk registers only
    set gates {}
    set free {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || $iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set arrival [expr {[dict get $corners slow] * 1e12}]
        set gate [gate_of $iterm]
        if {$gate eq "NULL"} {
            lappend free $arrival
        } else {
            dict lappend gates $gate $arrival
        }
    }
    return [list $gates $free]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Arguments: passes, and whether to estimate parasitics from placement after
# each pass
proc balance_gates {passes estimate} {
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
    set step 18.0
    set tolerance 12.0
    set chains 0
    set prefix gate_delay_[clock seconds]
    for {set pass 0} {$pass < $passes} {incr pass} {
        lassign [gate_arrivals] gates free
        set target [mean $free]
        set delayed 0
        dict for {gate arrivals} $gates {
            set early [expr {$target - [mean $arrivals]}]
            if {$pass == 0} {
                puts [format "gate balance: %s, %d registers %.1f ps before the ungated mean of %.1f ps" \
                    [$gate getName] [llength $arrivals] $early $target]
            }
            if {$early <= $tolerance} {
                continue
            }
            set count [expr {max(1, int(round($early / $step)))}]
            set clock_pin [$gate findITerm CLK]
            set net [$clock_pin getNet]
            lassign [$gate getLocation] x y
            for {set index 0} {$index < $count} {incr index} {
                set buffer [odb::dbInst_create [ord::get_db_block] $master ${prefix}_${chains}_$index]
                set next [odb::dbNet_create [ord::get_db_block] ${prefix}_${chains}_net_$index]
                $next setSigType CLOCK
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $next
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                set net $next
            }
            $clock_pin disconnect
            $clock_pin connect $net
            incr chains
            incr delayed
        }
        if {$estimate} {
            estimate_parasitics -placement
        }
        puts [format "gate balance %d: %d gates delayed" $pass $delayed]
    }
    if {$estimate} {
        lassign [gate_arrivals] gates free
        set target [mean $free]
        set worst 0.0
        dict for {gate arrivals} $gates {
            set worst [expr {max($worst, $target - [mean $arrivals])}]
        }
        puts [format "gate balance: ungated mean %.1f ps, the earliest gate's registers %.1f ps before it, %d chains" \
            $target $worst $chains]
    } else {
        puts "gate balance: $chains chains"
    }
}
