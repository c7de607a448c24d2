# ROUTED PATCH OF THE SLICE
# Works on the routed slice after the threshold swaps (5_6_seqvt), whose wires
# the ECO stage's extraction describes, and changes only the clock connections
# of the registers named below, the sizing and hold repairs that follow from
# them, and then every signal wire, which is routed again from new global
# routes.
#
# R4's sign-off run (S19) named what is left:
# - setup at SS missed by up to 43.3 ps on 34 endpoints, all from one port
#   register, queue.port_word[4], clocked at 317.4 ps behind the queue's port
#   gate, 19 ps after the core_clk mean and 52 ps after the tracker's
#   allocation registers that capture its paths; its own input had 70.8 ps
#   to spare;
# - setup missed by 8.5 ps from the decoder's stage1_offset[1], whose input
#   had 347 ps to spare, and by up to 4.5 ps into the requantizer's p1 stage
#   behind the residual SRAM;
# - one register clock pin, decoder.stage1_offset[0], read 76.9 ps of slew at
#   TT against 60, because the ECO's launch advance had hung it on the decoder
#   gate's trunk net of 18 loads.
source flow/setup.tcl
set build $::env(BUILD_DIR)
read_db $::env(PATCH_IN)
foreach corner $::corners {
    read_spef -corner $corner $::env(PATCH_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/settings.tcl
source flow/gate_balance.tcl
source flow/launch_advance.tcl
set block [ord::get_db_block]
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
if {![design_is_routed]} {
    error "patch: $::env(PATCH_IN) is not routed"
}

puts "patch: before"
report_worst_slack -max
report_worst_slack -min
report_tns

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc pin_of {inst pin} {
    return [get_pins [string map {\\ {}} [$inst getName]]/$pin]
}
proc clock_arrival {inst pin} {
    return [lindex [get_property [pin_of $inst $pin] arrival_max_rise] 0]
}
proc distance_um {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# Private clock buffer: a BUFx4f fed from net, which the register alone hangs
# on. Placed at the register, its input sees the trunk's slew, which the
# register's clock pin then no longer does; placed at the net's driver, it adds
# no wire to the net, which matters behind a clock gate's weak output.
set ::private_buffers 0
proc private_buffer {inst net {at_driver 0}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
    set name patch_clkbuf_$::private_buffers
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    lassign [$inst getLocation] x y
    if {$at_driver} {
        lassign [[[gate_driver $net] getInst] getLocation] x y
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $out
    incr ::private_buffers
    return $buffer
}
proc undo_private {inst buffer old_net} {
    set clock_pin [$inst findITerm CLK]
    set out [[$buffer findITerm Y] getNet]
    $clock_pin disconnect
    $clock_pin connect $old_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
}

# CLOCK PIN SLEW
# Sign-off judges register clock pins at TT against 60 ps. On this extraction
# the slews are mostly wire, so the SS reading stands in with 5 ps to spare:
# a register clock pin over 55 ps at SS gets a private buffer on its own net.
set slew_limit 55.0
set slew_fixed 0
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set slew [get_property [pin_of $inst CLK] slew_max]
    if {$slew eq "" || $slew <= $slew_limit} {
        continue
    }
    set net [$clock_pin getNet]
    set arrival [clock_arrival $inst CLK]
    private_buffer $inst $net
    puts [format "patch: %s clock pin at %.1f ps of slew at SS (arrival %.1f ps), private buffer" \
        [$inst getName] $slew $arrival]
    incr slew_fixed
}
puts "patch: $slew_fixed register clock pins given a private buffer for slew"

# GATE ADVANCE
# The tree stage delayed clock gates whose registers read early on placement
# estimates (flow/gate_balance.tcl), but on the routed extraction the queue's
# port and slot gates clock their registers 15 to 25 ps after the core_clk
# mean, and every head word then reaches the tracker late. A gate whose
# registers start paths under the margin loses its delay buffers one at a
# time, while the worst outgoing setup of its registers rises and their worst
# incoming setup keeps its own margin at SS. Hold lost by the move is repaired
# below.
proc gate_registers {gate} {
    # Clock pins of the registers behind a gate, through its buffers
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUF} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                lappend pins [pin_of $inst CLK]
            }
        }
    }
    return $pins
}
proc gate_slacks {pins} {
    set data {}
    foreach pin $pins {
        set name [string range [get_full_name $pin] 0 end-4]
        lappend data {*}[get_pins $name/D] {*}[get_pins $name/SI]
    }
    set result {}
    foreach {kind options} [list out [list -from $pins] in [list -to $data]] {
        set paths [find_timing_paths -path_delay max -corner slow {*}$options -group_path_count 1 -endpoint_path_count 1]
        dict set result $kind [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
    }
    return $result
}
proc gate_advance {out_margin in_keep} {
    set block [ord::get_db_block]
    set gates {}
    foreach name [dict keys [advance_starts $out_margin]] {
        set gate [gate_of [[$block findInst $name] findITerm CLK]]
        if {$gate ne "NULL" && $gate ni $gates} {
            lappend gates $gate
        }
    }
    foreach gate $gates {
        set pins [gate_registers $gate]
        set before [gate_slacks $pins]
        set slacks $before
        set removed 0
        while {1} {
            set clock_pin [$gate findITerm CLK]
            set net [$clock_pin getNet]
            set driver [gate_driver $net]
            if {$driver eq "NULL" || ![string match gate_delay_* [[$driver getInst] getName]] ||
                [llength [$net getITerms]] != 2} {
                break
            }
            set buffer [$driver getInst]
            set upstream [[$buffer findITerm A] getNet]
            $clock_pin disconnect
            $clock_pin connect $upstream
            set trial [gate_slacks $pins]
            if {[dict get $trial out] <= [dict get $slacks out] || [dict get $trial in] < $in_keep} {
                $clock_pin disconnect
                $clock_pin connect $net
                break
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            set slacks $trial
            incr removed
        }
        puts [format "patch: gate %s, %d registers, %d delay buffers removed, out %.1f to %.1f ps, in %.1f to %.1f ps" \
            [$gate getName] [llength $pins] $removed [dict get $before out] [dict get $slacks out] \
            [dict get $before in] [dict get $slacks in]]
    }
}

# DEEP LAUNCH ADVANCE
# A register at the start of a setup miss is clocked from a net higher in its
# own branch of the tree, below the output of its clock gate, through a
# private buffer. The nets are tried from the leaf
# upwards, and the first whose outgoing setup reaches the margin is kept, if
# the register's incoming setup keeps its own margin and, for a port register,
# its SS arrival stays within the port window of the core_clk mean that
# sign-off applies (47 ps; 40 ps here). The branch's nets are tried up to the
# one under the clock gate's output. Otherwise the trial with the best
# outgoing slack that keeps both is kept.
proc branch_nets {inst} {
    # Nets above the register's clock net, to the clock gate's output or the
    # branch's first net that a non-buffer drives
    set nets {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [gate_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^BUF} $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL" || [gate_driver $net] eq "NULL"} {
            break
        }
        # A clock gate's own output is left out: the gate is an ICGx1, and each
        # private buffer there slowed every register behind it (by 20 ps for
        # four, in a trial on R4)
        if {[regexp {^ICG} [[[[gate_driver $net] getInst] getMaster] getName]]} {
            break
        }
        lappend nets $net
    }
    return $nets
}

proc core_clk_mean {} {
    set values {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
        lappend values [expr {[dict get $corners slow] * 1e12}]
    }
    return [mean $values]
}

proc advance_starts {out_margin} {
    # Registers at the start of any path under the margin, not only of each
    # endpoint's worst: the queue's head words reach the tracker from the port
    # register, every slot entry and the head select alike.
    set starts [dict create]
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 200 \
                      -unique_paths_to_endpoint -slack_max $out_margin] {
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $start]
        if {$iterm eq "" || $iterm eq "NULL"} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^SDF} [[$inst getMaster] getName]] || [dict exists $starts [$inst getName]]} {
            continue
        }
        dict set starts [$inst getName] [get_property $path slack]
    }
    return $starts
}

proc deep_advance {out_margin in_keep window} {
    set block [ord::get_db_block]
    set ports [port_registers]
    set mean [core_clk_mean]
    set starts [advance_starts $out_margin]
    set moved 0
    dict for {name first} $starts {
        set inst [$block findInst $name]
        set clock_pin [$inst findITerm CLK]
        set old_net [$clock_pin getNet]
        set before [skew_slacks $name]
        if {[dict get $before out] >= $out_margin} {
            continue
        }
        set is_port [dict exists $ports [string map {\\ ""} $name]]
        set best {}
        foreach net [branch_nets $inst] {
            set buffer [private_buffer $inst $net 1]
            set trial [skew_slacks $name]
            set arrival [clock_arrival $inst CLK]
            set fits [expr {[dict get $trial in] >= $in_keep && (!$is_port || abs($arrival - $mean) <= $window)}]
            if {$fits && ($best eq "" || [dict get $trial out] > [dict get [lindex $best 1] out])} {
                set best [list [$net getName] $trial $arrival]
            }
            undo_private $inst $buffer $old_net
            if {$fits && [dict get $trial out] >= $out_margin} {
                break
            }
            if {!$fits} {
                break
            }
        }
        if {$best eq "" || [dict get [lindex $best 1] out] <= [dict get $before out]} {
            puts [format "patch: %s kept, out %.1f ps, in %.1f ps" $name [dict get $before out] [dict get $before in]]
            continue
        }
        lassign $best net_name trial arrival
        private_buffer $inst [$block findNet $net_name] 1
        # A private buffer of the slew step that has lost its register goes
        set old_driver [gate_driver $old_net]
        if {$old_driver ne "NULL" && [string match patch_clkbuf_* [[$old_driver getInst] getName]] &&
            [llength [$old_net getITerms]] == 1} {
            odb::dbInst_destroy [$old_driver getInst]
            odb::dbNet_destroy $old_net
        }
        incr moved
        puts [format "patch: %s%s clocked from %s at %.1f ps, out %.1f to %.1f ps, in %.1f to %.1f ps" \
            $name [expr {$is_port ? " (port)" : ""}] $net_name $arrival [dict get $before out] [dict get $trial out] \
            [dict get $before in] [dict get $trial in]]
    }
    puts [format "patch: %d registers clocked higher, core_clk mean %.1f ps" $moved $mean]
    return $moved
}
gate_advance 12.0 10.0
puts "patch: after the gate advance"
report_worst_slack -max
report_tns
# Rounds, since each move brings the next start of the same endpoints forward
for {set round 1} {$round <= 3} {incr round} {
    set moved [deep_advance 12.0 10.0 40.0]
    puts "patch: launch advance round $round"
    report_worst_slack -max
    report_tns
    if {!$moved} {
        break
    }
}

# CAPTURE DELAY
# What still misses at its end gets delay buffers in front of its own clock,
# as in the ECO stage.
capture_delay 50 3 15.0 12.0
puts "patch: after the capture delay"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 12 -format end

# SIZING
# What still misses is taken by sizing, pin swaps and threshold swaps alone,
# which add no buffer and move no cell's place
repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning -skip_buffer_removal
puts "patch: after the sizing"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 12 -format end

# HOLD
# The advanced registers' outgoing paths lost hold, at FF most on scan
# shift paths, which the flow SDC times.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 8 -max_buffer_percent 1
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
puts "patch: after hold repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# PLACEMENT
# New and resized cells legalised, every other cell locked
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES
# Every signal wire is routed again from new global routes. In the first run
# of this stage only the nets of changed cells, of moved clock pins and of
# the changed cells' neighbours were; the detailed route over the kept wires
# stopped at 1669 violations around the changed cells, 64 iterations on,
# as a route over kept wires had broken untouched nets in the ECO stage.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr changed
    }
}
global_connect
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "patch: $changed cells added, resized or moved; wires of $removed nets removed"
global_route -congestion_iterations 50 -congestion_report_file $build/logs/patch_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "patch: on the new guides"
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR ON THE NEW GUIDES
# The new routes move paths that no step above touched (by up to 22 ps in the
# ECO stage), and in the ECO stage the worst slack read 16 ps lower on the
# global-route estimate than after the detailed route. Setup is repaired to a 5 ps
# margin on the guides, with no gate cloning, and hold as above.
set guide_masters [dict create]
foreach inst [$block getInsts] {
    dict set guide_masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_timing -setup -setup_margin 5 -skip_gate_cloning
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 8 -max_buffer_percent 1
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $guide_masters $name] && [lindex [dict get $guide_masters $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
puts "patch: after the repair on the new guides"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 12 -format end
global_connect
set route_args [list -output_drc $build/logs/patch_drc.rpt -droute_end_iter 64 -verbose 1]
# A pin without an access point (DRT-1231) stops the route. The pins that the
# log names have every net of their cell routed again, and the route restarts,
# up to three times. The log is this stage's own output (PATCH_LOG).
proc route_again {route_args} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        if {![catch {detailed_route {*}$route_args} message]} {
            return
        }
        if {![string match *DRT-1231* $message] || $attempt == 4} {
            error $message
        }
        set handle [open $::env(PATCH_LOG)]
        set text [read $handle]
        close $handle
        set cleared 0
        foreach {match name pin} [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "patch: DRT-1231 names $name, which is no cell"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$iterm isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr cleared
                }
            }
        }
        if {!$cleared} {
            error "patch: DRT-1231 again with no wire left to clear"
        }
        puts "patch: route attempt $attempt stopped on a pin access, wires of $cleared nets removed"
    }
}
route_again $route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    route_again $route_args
    incr rounds
}
check_antennas -report_file $build/logs/patch_antennas.rpt
if {![design_is_routed]} {
    error "patch: unrouted nets remain"
}

# OUTPUTS
# The database goes out ahead of extraction, which drops the router's patches.
write_db $::env(PATCH_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef [file rootname $::env(PATCH_OUT)].spef
foreach corner $::corners {
    read_spef -corner $corner [file rootname $::env(PATCH_OUT)].spef
}
puts "patch: after"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
