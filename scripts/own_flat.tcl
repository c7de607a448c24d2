source scripts/own_read_flat.tcl
set mode $::env(OWN_MODE)
set out [open $::env(OWN_OUT).part w]

proc figure {name value} {
    puts $::out "FIGURE $name $value"
}

proc note {text} {
    puts $::out "NOTE $text"
}

note "$mode at $corner, parasitics $parasitics, netlists $::env(OWN_TOP_NETLIST) and $::env(OWN_SLICE_NETLIST)"

# CONSTRAINTS
set ::clock_tree_built 1
set sdc constraints/allreduce_engine.$mode.sdc
source $sdc
# Repeat the slice SDC's 10% SRAM derate, which the top's SDC never applies.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# TIMING
proc picoseconds {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}
figure setup_wns.$mode.$corner [picoseconds [sta::worst_slack_cmd max]]
figure setup_tns.$mode.$corner [picoseconds [sta::total_negative_slack_cmd max]]
figure hold_wns.$mode.$corner [picoseconds [sta::worst_slack_cmd min]]
figure hold_tns.$mode.$corner [picoseconds [sta::total_negative_slack_cmd min]]
# The worst path over all groups needs -sort_by_slack, or the first group's
# path comes first.
foreach {delay side} {max setup min hold} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
        set path [lindex $paths 0]
        note "worst $side path ends at [get_full_name [get_property $path endpoint]]"
    }
}
sta::redirect_file_begin $::env(OWN_OUT).paths
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
sta::redirect_file_end

# FLOP CLOCK PINS
# Flops only
proc group_of {name} {
    if {[regexp {^u_slice_([0-7])/} $name -> slice]} {
        return [expr {$slice % 4}]
    }
    return 0
}

set flops {}
foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(SDF|DFF)} $cell]} {
        lappend flops $pin
    }
}
figure flops.$mode.$corner [llength $flops]

# Rising edge arrivals by clock
proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}

set arrivals [dict create]
set unclocked 0
set no_arrival {}
foreach pin $flops {
    set names [lmap clock [get_property $pin clocks] { get_name $clock }]
    set group_clocks [lsearch -all -inline $names shift_group_*]
    if {[llength $group_clocks]} {
        set names $group_clocks
    }
    if {[llength $names] != 1} {
        incr unclocked
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![finite $late] || ![finite $early]} {
        lappend no_arrival [get_full_name $pin]
        continue
    }
    dict lappend arrivals [lindex $names 0] [list [get_full_name $pin] $late $early]
}
figure flops_without_one_clock.$mode.$corner $unclocked
figure flops_without_rising_arrival.$mode.$corner [llength $no_arrival]
if {[llength $no_arrival]} {
    note "no rising clock arrival at [lrange $no_arrival 0 4]"
}
dict for {clock entries} $arrivals {
    figure flops_on.$clock.$mode.$corner [llength $entries]
}

# UNTIMED IN SHIFT
# The shift SDC times scan_en into every scan flop, clock gate and the tap
# select, and the select against its group muxes, so each of these pins must
# have a setup and a hold check.
proc untimed_pins {name pins} {
    global corner
    set untimed {}
    set worst_setup ""
    set worst_hold ""
    foreach pin $pins {
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {![finite $setup] || ![finite $hold]} {
            lappend untimed [get_full_name $pin]
            continue
        }
        if {$worst_setup eq "" || $setup < [lindex $worst_setup 0]} {
            set worst_setup [list $setup [get_full_name $pin]]
        }
        if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} {
            set worst_hold [list $hold [get_full_name $pin]]
        }
    }
    figure untimed_$name.shift.$corner [llength $untimed]
    if {[llength $untimed]} {
        note "$name without a setup or hold check: [lrange $untimed 0 4]"
    }
    if {$worst_setup ne ""} {
        note [format "%s: %d pins, worst setup %.1f ps at %s, worst hold %.1f ps at %s" $name [llength $pins] \
            {*}$worst_setup {*}$worst_hold]
    }
}

if {$mode eq "shift"} {
    set untimed {}
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
    foreach pin [get_pins -of_objects $scan_flops -filter "lib_pin_name == SI"] {
        if {![finite [get_property $pin slack_max]]} {
            lappend untimed [get_full_name $pin]
        }
    }
    figure untimed_scan_inputs.shift.$corner [llength $untimed]
    if {[llength $untimed]} {
        note "no setup check at [lrange $untimed 0 4]"
    }
    untimed_pins scan_enables [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
    untimed_pins gate_test_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
    untimed_pins tap_select [get_pins u_test_clock_control.shift_select_reg/D]
    set mux_selects {}
    for {set group 0} {$group < 4} {incr group} {
        foreach pin {A2 B2} {
            lappend mux_selects [get_pins "u_test_clock_control.group\\\[$group\\\].u_test_mux.select_cell/$pin"]
        }
    }
    untimed_pins mux_selects $mux_selects
}

# Extremes of a set of arrivals
proc extremes {entries} {
    set latest [lindex $entries 0]
    set earliest [lindex $entries 0]
    set earliest_early [lindex $entries 0 2]
    foreach entry $entries {
        if {[lindex $entry 1] > [lindex $latest 1]} {
            set latest $entry
        }
        if {[lindex $entry 1] < [lindex $earliest 1]} {
            set earliest $entry
        }
        set earliest_early [expr {min($earliest_early, [lindex $entry 2])}]
    }
    return [list [lindex $latest 1] [lindex $earliest 1] $earliest_early [lindex $latest 0] [lindex $earliest 0]]
}

proc spread_figures {key entries} {
    lassign [extremes $entries] latest earliest earliest_early latest_pin earliest_pin
    figure insertion.$key [format %.1f $latest]
    figure skew.$key [format %.1f [expr {$latest - $earliest}]]
    figure skew_ocv.$key [format %.1f [expr {$latest - $earliest_early}]]
    note "$key latest at $latest_pin, earliest at $earliest_pin"
}

# FUNCTIONAL TREE
if {$mode eq "func"} {
    if {![dict exists $arrivals core_clk]} {
        error "no flop is clocked by core_clk"
    }
    set core [dict get $arrivals core_clk]
    spread_figures func.$corner $core
    foreach level {top slice} {
        set part [lsearch -all -inline -index 0 {*}[expr {$level eq "top" ? "-not" : ""}] -regexp $core {^u_slice_}]
        if {[llength $part]} {
            lassign [extremes $part] latest earliest
            note [format "%s flops on core_clk: %d, arrivals %.1f to %.1f ps" $level [llength $part] $earliest $latest]
        }
    }
    # report_clock_skew -clocks stops this OpenSTA, so every clock is reported
    # and core_clk's block is picked out.
    sta::with_output_to_variable skew_report { report_clock_skew -setup -digits 1 }
    puts $skew_report
    if {[regexp {Clock core_clk\n(?:[^\n]*\n)*?\s*(-?[0-9.]+) setup skew} $skew_report -> pair_skew]} {
        figure pair_skew.func.$corner $pair_skew
    } else {
        note "report_clock_skew gave no setup skew"
    }
}

# STAGGER GROUPS
if {$mode eq "shift"} {
    set misplaced 0
    for {set group 0} {$group < 4} {incr group} {
        if {![dict exists $arrivals shift_group_$group]} {
            error "no flop is clocked by shift_group_$group"
        }
        set entries [dict get $arrivals shift_group_$group]
        foreach entry $entries {
            if {[group_of [lindex $entry 0]] != $group} {
                incr misplaced
            }
        }
        spread_figures shift.group$group.$corner $entries
        set group_extremes($group) [extremes $entries]
    }
    figure flops_in_wrong_group.shift.$corner $misplaced
    # Credit the derate difference on the delay line path that groups k and k+1
    # share, up to the cell that gives tap k, as CPPR would. Shared buffers after
    # that cell and tap 0 get no credit, so the credit is a lower bound.
    set delay_stages {}
    foreach cell [get_cells -hierarchical *delay_cell] {
        if {[regexp {u_test_clock_control[./]u_delay[./]stage\[([0-9]+)\][./]delay_cell$} [get_full_name $cell] -> stage]} {
            lappend delay_stages $stage
        }
    }
    if {![llength $delay_stages] || [llength $delay_stages] % 3} {
        error "the stagger delay line has [llength $delay_stages] cells, not three taps' worth"
    }
    set cells_per_tap [expr {[llength $delay_stages] / 3}]
    figure delay_cells_per_tap.$corner $cells_per_tap
    for {set group 0} {$group < 3} {incr group} {
        set next [expr {$group + 1}]
        set latest [lindex $group_extremes($group) 0]
        set earliest_next [lindex $group_extremes($next) 2]
        set credit 0.0
        if {$group > 0} {
            set stage [expr {$group * $cells_per_tap - 1}]
            set tap_pin [get_pins -quiet "u_test_clock_control.u_delay.stage\\\[$stage\\\].delay_cell/Y"]
            if {![llength $tap_pin]} {
                error "no output pin for delay stage $stage, tap $group"
            }
            set tap_late [get_property $tap_pin arrival_max_rise]
            set tap_early [get_property $tap_pin arrival_min_rise]
            if {![finite $tap_late] || ![finite $tap_early]} {
                error "no rising arrival at the output of delay stage $stage, tap $group"
            }
            set credit [expr {$tap_late - $tap_early}]
        }
        figure spacing_without_credit.group$group.group$next.$corner [format %.1f [expr {$earliest_next - $latest}]]
        figure common_path_credit.group$group.group$next.$corner [format %.1f $credit]
        figure spacing.group$group.group$next.$corner [format %.1f [expr {$earliest_next - $latest + $credit}]]
    }
}

if {$mode eq "capture" && [dict exists $arrivals test_clk]} {
    spread_figures capture.$corner [dict get $arrivals test_clk]
}

# CLOCK TREE SLEW
proc drivers_of {pin} {
    set found {}
    foreach vertex [$pin vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            lappend found [[$edges next] from_pin]
        }
        $edges finish
    }
    return $found
}

set tree_pins [dict create]
set queue $flops
for {set index 0} {$index < [llength $queue]} {incr index} {
    set pin [lindex $queue $index]
    if {[dict exists $tree_pins $pin]} continue
    dict set tree_pins $pin 1
    foreach driver [drivers_of $pin] {
        if {[sta::is_clock $driver]} {
            lappend queue $driver
        }
    }
}
set worst_slew 0.0
set worst_slew_pin ""
dict for {pin unused} $tree_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
    }
}
figure clock_pins.$mode.$corner [dict size $tree_pins]
figure clock_slew.$mode.$corner [format %.1f $worst_slew]
note "worst clock slew at $worst_slew_pin"
set stream [open $sdc]
set sdc_text [read $stream]
close $stream
if {[regexp -line {^\s*set_max_transition\s+(?:.*\s)?-clock_path\s.*$} $sdc_text line]
    && [regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> slew_limit]} {
    figure clock_slew_limit.$mode $slew_limit
} else {
    note "the $mode SDC sets no clock-path transition limit"
}

# STAGGER CROSSINGS
if {$mode eq "shift"} {
    # Paths within group 0 must be found, or the query itself is broken.
    if {![llength [find_timing_paths -path_delay min -from [get_clocks shift_group_0] -to [get_clocks shift_group_0] \
        -group_path_count 1]]} {
        error "no hold path found within shift_group_0"
    }
    set crossings 0
    for {set from 0} {$from < 4} {incr from} {
        for {set to 0} {$to < 4} {incr to} {
            if {$from == $to} continue
            set paths [find_timing_paths -path_delay min -from [get_clocks shift_group_$from] \
                -to [get_clocks shift_group_$to] -group_path_count 1]
            if {![llength $paths]} continue
            incr crossings
            set path [lindex $paths 0]
            figure crossing_hold.group$from.group$to.$corner [format %.1f [get_property $path slack]]
            note "group $from to group $to worst hold at [get_full_name [get_property $path endpoint]]"
        }
    }
    figure crossing_pairs.$corner $crossings
    set lockups [get_cells -hierarchical scan_lockup*]
    figure lockup_latches.$corner [llength $lockups]
    if {[llength $lockups]} {
        set worst ""
        foreach pin [get_pins -of_objects $lockups -filter "direction == input"] {
            set slack [get_property $pin slack_min]
            if {[finite $slack] && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
        set paths [find_timing_paths -path_delay min -through [get_pins -of_objects $lockups -filter "direction == output"] \
            -group_path_count 1]
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst ne ""} {
            figure lockup_hold.$corner [format %.1f $worst]
        }
    }
}

puts $out "END"
close $out
file rename -force $::env(OWN_OUT).part $::env(OWN_OUT)
