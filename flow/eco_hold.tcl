source flow/setup.tcl
set build $::env(BUILD_DIR)
set mode $::env(HOLD_MODE)
read_db $::env(HOLD_IN)

# CONSTRAINTS
# The parasitics go in ahead of the SDC, as in sign-off, because a port delay
# takes the register nearest the mean clock arrival at the time it is read as
# its reference. Read before the wires, it took one 21 ps later at FF on D4,
# which showed -8.2 ps of ingress hold where sign-off read -29.5 ps (S8).
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL).$mode.sdc
source flow/settings.tcl
set block [ord::get_db_block]
puts "hold: $mode before"
report_worst_slack -min
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}

# GENERAL REPAIR
# HOLD_REPAIR = 1 repairs every endpoint first, for a run whose clock tree
# changed after the last general repair (the patch stage's driver copies move
# the far sinks of a leaf earlier).
if {[info exists ::env(HOLD_REPAIR)] && $::env(HOLD_REPAIR)} {
    repair_timing -hold -hold_margin 10 -allow_setup_violations
    puts "hold: general repair in $mode done"
    report_worst_slack -min
}

# PORT HOLD BY MODE
# Each sign-off mode is timed with its own SDC and the fast corner alone, as
# in sign-off. Paths with logic or over 150 ps of data delay are left to the
# setup budget. The margin covers the full reroute that follows. In the test
# modes a synchroniser's first stage takes delay too, because its functional
# input is an asynchronous crossing bounded only above, and in capture the
# ring registers' clock comes 40 ps after the core registers' (D4).
set margin 15.0
set data_limit 150.0
# A port path with logic is left to the setup budget unless its hold slack is
# under HOLD_LOGIC_MARGIN (unset: never). At D5 ten ingress scale registers missed
# by up to 6.4 ps at FF (S10); their setup misses at SS by 107 to 155 ps,
# under the spine's 279 ps, so a delay cell there moves no worst slack.
set logic_margin [expr {[info exists ::env(HOLD_LOGIC_MARGIN)] ? $::env(HOLD_LOGIC_MARGIN) : -1e9}]
proc port_hold_ends {margin data_limit {verbose 0}} {
    set ends [dict create]
    set skipped 0
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 20000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {$::mode ne "func" && [string match *_sync.stage1_reg/D $end]} {
            dict set ends $end $slack
            continue
        }
        if {![$start is_top_level_port]} {
            incr skipped
            continue
        }
        set buffered 1
        set points [get_property $path points]
        foreach point $points {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} {
                continue
            }
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            if {![regexp {^(BUF|INV|HB)} $cell] && $pin ne [get_property $path endpoint]} {
                set buffered 0
            }
        }
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        if {(!$buffered || $data > $data_limit) && $slack < $::logic_margin} {
            if {$verbose} {
                puts [format "hold: %s at %.1f ps taken, logic on its path" $end $slack]
            }
        } elseif {!$buffered || $data > $data_limit} {
            if {$verbose} {
                puts [format "hold: %s at %.1f ps left, logic on its path or %.1f ps of data delay" $end $slack $data]
            }
            incr skipped
            continue
        }
        dict set ends $end $slack
    }
    puts "hold: [dict size $ends] port and synchroniser endpoints under $margin ps, $skipped other endpoints left"
    return $ends
}

# DELAY CELLS
# One delay cell goes in front of each endpoint per round, sized by the
# miss, because the repair buffered the shared port nets ahead of their
# fanout (RSZ-0064) and could not add delay there without slowing setup.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
set added 0
for {set round 1} {$round <= 4} {incr round} {
    set ends [port_hold_ends $margin $data_limit]
    if {![dict size $ends]} {
        break
    }
    dict for {end slack} $ends {
        set need [expr {$margin - $slack}]
        set size [expr {$need <= 10.0 ? 1 : $need <= 18.0 ? 2 : $need <= 26.0 ? 3 : 4}]
        set pin [get_pins $end]
        set inst [[sta::sta_to_db_pin $pin] getInst]
        lassign [$inst getLocation] x y
        set name eco_hold_${mode}_$added
        insert_buffer -buffer_cell [lindex [get_lib_cells */HB${size}xp67_ASAP7_75t_L] 0] -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name $name -net_name ${name}_net
        incr added
    }
    puts "hold: round $round, $added delay cells in $mode"
}
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
set left [port_hold_ends 0.0 $data_limit 1]
puts "hold: $mode ends with [dict size $left] port and synchroniser endpoints under 0 ps"

# PLACEMENT
# New cells legalised, every other cell locked
source flow/blocks.tcl
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
move_off_blocks
detailed_placement -max_displacement {50 50}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
write_db $::env(HOLD_OUT)
