source scripts/own_limits.tcl
lassign $argv check report
set files [lrange $argv 2 end]

# FIGURES
# A file without its closing line makes the verdict CANNOT RUN (exit code 2),
# never a pass.
set figures [dict create]
set notes {}
set problems {}
foreach path $files {
    if {![file readable $path]} {
        lappend problems "missing $path"
        continue
    }
    set stream [open $path]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    if {[lindex $lines end] ne "END"} {
        lappend problems "$path is incomplete"
    }
    foreach line [lrange $lines 0 end-1] {
        if {[regexp {^FIGURE (\S+) (\S+)$} $line -> name value]} {
            dict set figures $name $value
        } elseif {[regexp {^NOTE (.*)$} $line -> text]} {
            lappend notes $text
        } else {
            lappend problems "unparsed line in $path: $line"
        }
    }
}

set items {}
proc limit {name} {
    return [dict get $::own_limits $name]
}

# Required figure
proc value {name} {
    if {![dict exists $::figures $name]} {
        lappend ::problems "no figure $name"
        return ""
    }
    return [dict get $::figures $name]
}

proc is_number {text} {
    return [regexp {^[-+]?[0-9]+(\.[0-9]+)?$} $text]
}

# Required figure that must be a number
proc number {name} {
    set text [value $name]
    if {$text ne "" && ![is_number $text]} {
        lappend ::problems "figure $name is not a number: $text"
        return ""
    }
    return $text
}

proc at_most {name value bound unit} {
    if {$value eq ""} return
    lappend ::items [list $name [expr {$value <= $bound}] "$value $unit (at most $bound)"]
}

proc at_least {name value bound unit} {
    if {$value eq ""} return
    lappend ::items [list $name [expr {$value >= $bound}] "$value $unit (at least $bound)"]
}

proc exactly {name value expected unit} {
    if {$value eq ""} return
    lappend ::items [list $name [expr {$value == $expected}] "$value $unit (exactly $expected)"]
}

set corners {slow fast}
set modes {func shift capture}

# FLAT TIMING
if {$check eq "flat-timing"} {
    foreach mode $modes {
        foreach corner $corners {
            at_least setup.$mode.$corner [value setup_wns.$mode.$corner] [limit setup_slack_min] ps
            at_least hold.$mode.$corner [value hold_wns.$mode.$corner] [limit hold_slack_min] ps
            foreach side {setup hold} {
                set tns [value ${side}_tns.$mode.$corner]
                if {$tns ne ""} {
                    lappend notes "$side TNS in $mode at $corner: $tns ps"
                }
            }
        }
        foreach pins {scan_enables gate_test_enables tap_select mux_selects} {
            exactly untimed_$pins.$corner [number untimed_$pins.shift.$corner] 0 pins
        }
    }
}

# CLOCKS
if {$check eq "clocks"} {
    foreach corner $corners {
        at_most insertion.func.$corner [value insertion.func.$corner] [limit insertion_max] ps
        at_most skew.func.$corner [value skew.func.$corner] [limit skew_max] ps
        for {set group 0} {$group < 4} {incr group} {
            at_most skew.shift.group$group.$corner [value skew.shift.group$group.$corner] [limit skew_max] ps
        }
        for {set group 0} {$group < 3} {incr group} {
            set pair group$group.group[expr {$group + 1}]
            at_least spacing.$pair.$corner [value spacing.$pair.$corner] [limit stagger_spacing_min] ps
            if {[dict exists $figures common_path_credit.$pair.$corner]} {
                lappend notes "spacing $pair at $corner: [dict get $figures spacing_without_credit.$pair.$corner] ps without the common path credit of [dict get $figures common_path_credit.$pair.$corner] ps"
            }
        }
        at_most wrong_group.$corner [value flops_in_wrong_group.shift.$corner] 0 flops
        at_most unclocked.shift.$corner [value flops_without_one_clock.shift.$corner] 0 flops
        foreach mode {func shift} {
            at_most no_arrival.$mode.$corner [value flops_without_rising_arrival.$mode.$corner] 0 flops
        }
        set unclocked [value flops_without_one_clock.func.$corner]
        if {$unclocked ne "" && $unclocked > 0} {
            lappend notes "$unclocked flops have no single clock in func at $corner"
        }
        foreach mode $modes {
            set slew [value clock_slew.$mode.$corner]
            if {[dict exists $figures clock_slew_limit.$mode]} {
                at_most clock_slew.$mode.$corner $slew [dict get $figures clock_slew_limit.$mode] ps
            } elseif {$slew ne ""} {
                lappend notes "clock slew in $mode at $corner: $slew ps at worst, not judged since the SDC sets no clock-path limit"
            }
        }
        if {[dict exists $figures insertion.capture.$corner]} {
            lappend notes "capture at $corner: insertion [dict get $figures insertion.capture.$corner] ps, skew [dict get $figures skew.capture.$corner] ps, not judged"
        }
        if {[dict exists $figures pair_skew.func.$corner]} {
            lappend notes "launch and capture pairs in func at $corner: [dict get $figures pair_skew.func.$corner] ps of setup skew"
        }
    }
}

# SHIFT HOLD ACROSS GROUPS
if {$check eq "shift-hold"} {
    set pairs [value crossing_pairs.fast]
    if {$pairs ne ""} {
        lappend notes "$pairs ordered group pairs have paths between them at fast"
    }
    dict for {name slack} $figures {
        if {[regexp {^crossing_hold\.(group\d\.group\d)\.fast$} $name -> pair]} {
            at_least hold.$pair $slack [limit shift_hold_slack_min] ps
        }
    }
    lappend notes "[value lockup_latches.fast] lockup latches"
    if {[value lockup_latches.fast] > 0} {
        at_least hold.lockups [value lockup_hold.fast] [limit shift_hold_slack_min] ps
    }
}

# SLVT SHARE
if {$check eq "vt-share"} {
    set die_cells 0
    set die_slvt 0
    foreach {level copies} {reduce_slice 8 allreduce_engine 1} {
        set cells [value cells.$level]
        set slvt [value slvt_cells.$level]
        if {$cells eq "" || $slvt eq ""} continue
        at_most slvt.$level [format %.2f [expr {100.0 * $slvt / $cells}]] [limit slvt_share_max] %
        incr die_cells [expr {$copies * $cells}]
        incr die_slvt [expr {$copies * $slvt}]
    }
    if {$die_cells} {
        at_most slvt.die [format %.2f [expr {100.0 * $die_slvt / $die_cells}]] [limit slvt_share_max] %
        lappend notes "whole die: $die_slvt SLVT of $die_cells cells (eight slices and the top)"
    }
}

# FLOOR
if {$check eq "floor"} {
    set utilisation [value utilisation.reduce_slice]
    if {$utilisation ne ""} {
        set target [limit slice_utilisation]
        set tolerance [limit utilisation_tolerance]
        lappend items [list utilisation.reduce_slice [expr {abs($utilisation - $target) <= $tolerance}] \
            "$utilisation % ($target +-$tolerance)"]
    }
    at_most channels [value channel_widest] [limit channel_max] um
    set lengths {}
    foreach {level copies} {reduce_slice 8 allreduce_engine 1} {
        at_most chains_whole.$level [value broken_chains.$level] 0 faults
        set own [value chain_lengths.$level]
        for {set copy 0} {$copy < $copies} {incr copy} {
            lappend lengths {*}[split $own ,]
        }
    }
    if {[llength $lengths]} {
        set longest [tcl::mathfunc::max {*}$lengths]
        set shortest [tcl::mathfunc::min {*}$lengths]
        at_most chain_length $longest [limit chain_length_max] flops
        if {$longest > 0} {
            at_most chain_balance [format %.2f [expr {100.0 * ($longest - $shortest) / $longest}]] [limit chain_balance_max] %
        }
        lappend notes "[llength $lengths] chains over the die, $shortest to $longest flops"
    }
}

# STATIC IR DROP
# The slice and top drops add, and the worse workload at its scaled power decides.
if {$check eq "ir"} {
    set scale [limit ir_power_scale]
    set supply_mv [expr {1000.0 * [limit supply_volts]}]
    foreach workload {func shift} {
        foreach level {reduce_slice allreduce_engine} {
            set base [value power_1x.$workload.$level]
            set scaled [value power_scaled.$workload.$level]
            if {$base ne "" && $scaled ne "" && $base > 0} {
                set ratio [expr {$scaled / $base}]
                lappend items [list scale.$workload.$level [expr {abs($ratio - $scale) <= 0.001 * $scale}] \
                    [format "%.4f W set in the solver, %.4f x the workload's %.4f W" $scaled $ratio $base]]
            }
        }
        foreach net {VDD VSS} {
            set slice [value drop.$workload.reduce_slice.$net]
            set top [value drop.$workload.allreduce_engine.$net]
            if {$slice eq "" || $top eq ""} continue
            set total [expr {$slice + $top}]
            at_most drop.$workload.$net [format %.2f [expr {100.0 * $total / $supply_mv}]] [limit ir_total_max] %
            lappend notes [format "%s %s: slice %.2f mV + top %.2f mV = %.2f mV at %.2f x power" $workload $net $slice $top $total $scale]
            at_most share.$workload.reduce_slice.$net [format %.2f [expr {100.0 * $slice / $supply_mv}]] \
                [expr {$scale * [limit ir_slice_share]}] %
            at_most share.$workload.allreduce_engine.$net [format %.2f [expr {100.0 * $top / $supply_mv}]] \
                [expr {$scale * [limit ir_top_share]}] %
        }
    }
}

# RESET RELEASE SKEW
# The window and the synchroniser count are taken again from each flop's
# releases, and the session's own window must agree.
if {$check eq "reset-skew"} {
    foreach port {core ring} {
        set period [number period.$port]
        foreach corner $corners {
            set stages [dict create]
            set latest {}
            set earliest {}
            dict for {name release} $figures {
                if {[regexp "^release_(latest|earliest)\\.$port\\.(top|slice\[0-7\])\\.stage(\[12\])\\.$corner\$" $name -> side level stage]} {
                    if {![is_number $release]} {
                        lappend problems "release $name is not a number: $release"
                        continue
                    }
                    dict lappend stages $level $side$stage
                    lappend $side $release
                }
            }
            set complete 0
            dict for {level found} $stages {
                if {[lsort $found] eq {earliest1 earliest2 latest1 latest2}} {
                    incr complete
                } else {
                    lappend notes "the $port synchroniser of $level at $corner has only [lsort $found]"
                }
            }
            exactly synchronisers.$port.$corner $complete 9 synchronisers
            at_most strays.$port.$corner [number strays.$port.$corner] 0 pins
            at_most no_arrival.$port.$corner [number no_arrival.$port.$corner] 0 flops

            set recovery [number recovery.$port.$corner]
            set removal [number removal.$port.$corner]
            set window [number window.$port.$corner]
            set margin [number margin.$port.$corner]
            if {![llength $latest] || $period eq "" || $recovery eq "" || $removal eq "" || $window eq "" || $margin eq ""} {
                continue
            }
            set own_window [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$earliest]}]
            set own_margin [expr {$period - $own_window - ($recovery + $removal)}]
            lappend items [list window_agrees.$port.$corner [expr {abs($own_window - $window) <= 0.25}] \
                [format "%.1f ps from the flops, %s ps in the file" $own_window $window]]
            lappend items [list margin.$port.$corner [expr {$own_margin >= 0 && $margin >= 0}] \
                [format "%.1f ps = %s - %.1f - (%s + %s) (at least 0)" $own_margin $period $own_window $recovery $removal]]
        }
    }
}

if {![llength $items] && ![llength $problems]} {
    lappend problems "no figure to judge for the check $check"
}

# VERDICT
set failed [lsearch -all -inline -index 1 $items 0]
if {[llength $problems]} {
    set verdict "CANNOT RUN"
} elseif {[llength $failed]} {
    set verdict FAIL
} else {
    set verdict PASS
}
file mkdir [file dirname $report]
set stream [open $report w]
puts $stream "own-$check: $verdict"
puts $stream "read: [join $files {, }]"
foreach problem $problems {
    puts $stream "problem: $problem"
}
foreach item $items {
    lassign $item name ok text
    puts $stream [format "%-4s %-40s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
}
foreach text $notes {
    puts $stream "note: $text"
}
close $stream

if {[llength $problems]} {
    set summary [join [lrange $problems 0 2] {; }]
} else {
    set shown [expr {[llength $failed] ? $failed : $items}]
    set summary [join [lmap item [lrange $shown 0 5] { string cat [lindex $item 0] " " [lindex $item 2] }] {; }]
}
puts "own-$check: $verdict, [llength $items] items, [llength $failed] missed: $summary (report $report)"
exit [expr {[llength $problems] ? 2 : [llength $failed] ? 1 : 0}]
