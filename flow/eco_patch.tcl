source flow/setup.tcl
set build $::env(BUILD_DIR)
read_db $::env(PATCH_IN)
foreach corner $::corners {
    read_spef -corner $corner $::env(PATCH_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set tree_sdc constraints/$::env(LEVEL).tree.sdc
if {[file exists $tree_sdc]} {
    read_sdc $tree_sdc
}
source flow/settings.tcl
set block [ord::get_db_block]
set dry [expr {[info exists ::env(PATCH_DRY)] && $::env(PATCH_DRY)}]

# The patch works on the routed top's own extraction and changes only the
# nets that the routed sign-off runs named (S9 on D4, S10 on D5):
# - clock leaves and feeds whose far sinks see more than the clock slew limit,
#   and whose long leaves put port registers 40 ps after the rest;
# - port chains of scan and ring signals, whose repeaters the earlier repairs
#   left in the channel mouths, so that one wire ran 175 um along the die's
#   edge past a slice with no row to buffer it (94 to 133 pins over the slew
#   limit);
# - two spine nets of 80 and more loads behind one buffer.

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc sta_pin {iterm} {
    return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}
proc pin_slew {iterm} {
    set slew [get_property [sta_pin $iterm] slew_max]
    return [expr {$slew eq "" ? 0.0 : $slew}]
}

# Split the loads of a net in two by location, seeded with the driver and the
# load farthest from it, and return the far group.
proc far_group {driver loads} {
    lassign [centre [$driver getInst]] dx dy
    set far_seed {}
    set far_distance -1
    foreach load $loads {
        lassign [centre [$load getInst]] x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance > $far_distance} {
            set far_distance $distance
            set far_seed [list $x $y]
        }
    }
    set near_seed [list $dx $dy]
    for {set pass 0} {$pass < 8} {incr pass} {
        set near {}
        set far {}
        foreach load $loads {
            lassign [centre [$load getInst]] x y
            set to_near [expr {abs($x - [lindex $near_seed 0]) + abs($y - [lindex $near_seed 1])}]
            set to_far [expr {abs($x - [lindex $far_seed 0]) + abs($y - [lindex $far_seed 1])}]
            if {$to_far < $to_near} {
                lappend far $load
            } else {
                lappend near $load
            }
        }
        foreach group {near far} {
            set members [set $group]
            if {![llength $members]} {
                continue
            }
            set sx 0
            set sy 0
            foreach load $members {
                lassign [centre [$load getInst]] x y
                incr sx $x
                incr sy $y
            }
            set ${group}_seed [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
        }
    }
    return [list $far $far_seed]
}

# A copy of the net's driver, fed from the same input net, takes the far
# loads, so that each group hangs on a short net behind the same delay.
set clones 0
proc clone_driver {net far location prefix} {
    set block [ord::get_db_block]
    set driver [driver_of $net]
    set inst [$driver getInst]
    set master [$inst getMaster]
    set input [$inst findITerm A]
    set name ${prefix}_$::clones
    set copy [odb::dbInst_create $block $master $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType [$net getSigType]
    [$copy findITerm A] connect [$input getNet]
    [$copy findITerm Y] connect $copy_net
    foreach load $far {
        $load disconnect
        $load connect $copy_net
    }
    lassign $location x y
    $copy setLocation [expr {$x - [[$copy getBBox] getDX] / 2}] $y
    $copy setPlacementStatus PLACED
    incr ::clones
    return $copy
}

# CLOCK NETS
# The session runs at TT, where sign-off judges clock slew (60 ps) on the
# sinks' clock pins. A clock net gets a copy of its driver for its far sinks
# when a sink that is no buffer sees more than 55 ps, or when those sinks'
# arrivals spread by more than 25 ps, which put ingress port registers 40 ps
# late on two leaves (S9).
set moved {}
set clock_slew 55.0
set clock_spread 25.0
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    # A net that feeds a slice's clock pin is left alone, so that the
    # stagger groups keep the balance of the tree stage.
    set sinks {}
    set feeds_block 0
    foreach load [loads_of $net] {
        set master [[$load getInst] getMaster]
        if {[$master isBlock]} {
            set feeds_block 1
        } elseif {![regexp {^(BUF|INV)} [$master getName]]} {
            lappend sinks $load
        }
    }
    if {$feeds_block || ![llength $sinks]} {
        continue
    }
    set worst 0.0
    set arrivals {}
    foreach load $sinks {
        set worst [expr {max($worst, [pin_slew $load])}]
        set arrival [get_property [sta_pin $load] arrival_max_rise]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    set spread [expr {[llength $arrivals] ? [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] : 0.0}]
    if {$worst > $clock_slew || $spread > $clock_spread} {
        lappend clock_nets [list $net $worst $spread]
    }
}
foreach entry $clock_nets {
    lassign $entry net worst spread
    set driver [driver_of $net]
    set loads [loads_of $net]
    lassign [far_group $driver $loads] far location
    puts [format "patch: clock %s, %d sinks, slew %.1f ps, spread %.1f ps, driver %s (%s), %d far sinks" \
        [$net getName] [llength $loads] $worst $spread [[$driver getInst] getName] \
        [[[$driver getInst] getMaster] getName] [llength $far]]
    if {!$dry && [llength $far] && [llength $far] < [llength $loads]} {
        clone_driver $net $far $location patch_clock
    } elseif {!$dry && [llength $far]} {
        # Every sink is far from the driver. Moved onto them, the driver left
        # its own input on a 270 um net (D8, 461 ps of slew at SS), so it
        # moves halfway from its input's driver to its sinks.
        set inst [$driver getInst]
        set feed [driver_of [[$inst findITerm A] getNet]]
        lassign $location x y
        if {$feed ne "NULL"} {
            lassign [centre [$feed getInst]] fx fy
            set x [expr {($fx + $x) / 2}]
            set y [expr {($fy + $y) / 2}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend ::moved $inst
        puts [format "patch: %s moved halfway to its sinks, to (%.1f, %.1f) um" [$inst getName] [microns $x] [microns $y]]
    }
}
set clock_clones $clones

# EDGE CHAINS
# A hop is a net whose driver and load both sit within 8 um of the die's
# bottom or top edge and lie over 120 um apart: its wire runs in the 2.7 um
# strip beside a slice. Each chain of single-load buffers through a hop is
# taken out and built again through the spine, up the west strip or a
# channel, with a BUFx6f every 80 um.
set die [$block getDieArea]
set edge [ord::microns_to_dbu 8.0]
set hop_length [ord::microns_to_dbu 120.0]
proc near_edge {inst} {
    lassign [centre $inst] x y
    return [expr {$y < [$::die yMin] + $::edge || $y > [$::die yMax] - $::edge}]
}
proc is_repeater {inst} {
    return [expr {[regexp {^BUF} [[$inst getMaster] getName]] && ![string match input* [$inst getName]] \
        && ![string match output* [$inst getName]]}]
}
set hops {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver [driver_of $net]
    set loads [loads_of $net]
    if {$driver eq "NULL" || [llength $loads] != 1 || [llength [$net getBTerms]]} {
        continue
    }
    set from [$driver getInst]
    set to [[lindex $loads 0] getInst]
    if {![near_edge $from] || ![near_edge $to]} {
        continue
    }
    lassign [centre $from] fx fy
    lassign [centre $to] tx ty
    if {abs($fx - $tx) + abs($fy - $ty) > $hop_length} {
        lappend hops $net
    }
}
puts "patch: [llength $hops] edge hops"

# Walk from a hop to the chain's head (the first driver that is no repeater or
# has more than one load) and its tail (the first load that is no repeater).
set chains [dict create]
set chain_ends [dict create]
set taken [dict create]
foreach hop $hops {
    if {[dict exists $taken [$hop getName]]} {
        continue
    }
    set repeaters {}
    set net $hop
    while {1} {
        set inst [[driver_of $net] getInst]
        if {![is_repeater $inst]} {
            break
        }
        set input [[$inst findITerm A] getNet]
        if {[llength [loads_of $input]] != 1 || [llength [$input getBTerms]]} {
            break
        }
        set repeaters [linsert $repeaters 0 $inst]
        set net $input
    }
    set head [driver_of $net]
    set net $hop
    while {1} {
        dict set taken [$net getName] 1
        set loads [loads_of $net]
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {![is_repeater $inst]} {
            break
        }
        lappend repeaters $inst
        set net [[$inst findITerm Y] getNet]
    }
    set tails [loads_of $net]
    if {[llength $tails] != 1 || [llength [$net getBTerms]]} {
        puts "patch: chain through [$hop getName] ends on [llength $tails] loads, left as it is"
        continue
    }
    set ends "[[$head getInst] getName] [[[lindex $tails 0] getInst] getName]"
    if {[dict exists $chain_ends $ends]} {
        continue
    }
    dict set chain_ends $ends 1
    dict set chains [$hop getName] [list $head [lindex $tails 0] $repeaters]
}

# Free columns for the vertical legs: the west and east strips and the
# channels between slices, found from the slices' outlines.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend slices [$inst getBBox]
    }
}
set spine_low 0
set spine_high [$die yMax]
foreach box $slices {
    if {[$box yMax] < [$die yMax] / 2} {
        set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
        set spine_high [expr {min($spine_high, [$box yMin])}]
    }
}
set spine_y [expr {($spine_low + $spine_high) / 2}]
proc over_slice {x y} {
    foreach box $::slices {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}
proc leg_clear {x y0 y1} {
    set step [ord::microns_to_dbu 2.0]
    for {set y [expr {min($y0, $y1)}]} {$y <= max($y0, $y1)} {incr y $step} {
        if {[over_slice $x $y]} {
            return 0
        }
    }
    return 1
}
set pitch [ord::microns_to_dbu 80.0]
set repeater [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set removed 0
set rebuilt 0
set inserted 0
dict for {hop chain} $chains {
    lassign $chain head tail repeaters
    lassign [centre [$head getInst]] hx hy
    lassign [centre [$tail getInst]] tx ty
    # Path: head up or down to the spine, along it, then to the tail
    set points [list [list $hx $hy]]
    if {$hy < $spine_low || $hy > $spine_high} {
        lappend points [list $hx $spine_y]
    }
    if {$ty < $spine_low || $ty > $spine_high} {
        lappend points [list $tx $spine_y]
    }
    lappend points [list $tx $ty]
    set clear 1
    for {set k 1} {$k < [llength $points]} {incr k} {
        lassign [lindex $points [expr {$k - 1}]] x0 y0
        lassign [lindex $points $k] x1 y1
        if {$x0 == $x1 && ![leg_clear $x0 $y0 $y1]} {
            set clear 0
        }
    }
    set length 0
    for {set k 1} {$k < [llength $points]} {incr k} {
        lassign [lindex $points [expr {$k - 1}]] x0 y0
        lassign [lindex $points $k] x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    puts [format "patch: chain %s from %s to %s, %d repeaters, new path %.0f um%s" $hop \
        [[$head getInst] getName] [[$tail getInst] getName] [llength $repeaters] [microns $length] \
        [expr {$clear ? "" : ", crosses a slice: left as it is"}]]
    if {!$clear || $dry} {
        continue
    }
    # remove_buffers with no argument removes every buffer of the design
    if {[llength $repeaters]} {
        remove_buffers {*}[get_cells [lmap inst $repeaters {string map {\\ {}} [$inst getName]}]]
    }
    incr removed [llength $repeaters]
    # Repeater sites every 80 um along the path, inserted from the tail back
    set sites {}
    set walked 0
    set next $pitch
    for {set k 1} {$k < [llength $points]} {incr k} {
        lassign [lindex $points [expr {$k - 1}]] x0 y0
        lassign [lindex $points $k] x1 y1
        set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        while {$next <= $walked + $leg && $next < $length - $pitch / 4} {
            set f [expr {double($next - $walked) / $leg}]
            lappend sites [list [expr {int($x0 + $f * ($x1 - $x0))}] [expr {int($y0 + $f * ($y1 - $y0))}]]
            incr next $pitch
        }
        incr walked $leg
    }
    # Each repeater is made in the database at its site, from the tail back:
    # insert_buffer appends a number to the name it is given, and with the
    # next load pin looked up by that name, only one repeater a chain was
    # left, at the tail (D7).
    set load $tail
    set head_net [$tail getNet]
    foreach site [lreverse $sites] {
        lassign $site x y
        set name patch_chain_${rebuilt}_$inserted
        set buffer [odb::dbInst_create $block $repeater $name]
        set buffer_net [odb::dbNet_create $block ${name}_net]
        $buffer_net setSigType SIGNAL
        $load disconnect
        $load connect $buffer_net
        [$buffer findITerm Y] connect $buffer_net
        [$buffer findITerm A] connect $head_net
        $buffer setLocation [expr {$x - [[$buffer getBBox] getDX] / 2}] [expr {$y - [[$buffer getBBox] getDY] / 2}]
        $buffer setPlacementStatus PLACED
        set load [$buffer findITerm A]
        incr inserted
    }
    incr rebuilt
}
puts "patch: $rebuilt chains built again, $removed repeaters removed, $inserted inserted"

# WIDE SPINE NETS
# A buffer with more than 60 loads and a load over the slew limit gets a copy
# for its far loads.
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set loads [loads_of $net]
    if {[llength $loads] <= 60} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set worst 0.0
    foreach load $loads {
        set worst [expr {max($worst, [pin_slew $load])}]
    }
    if {$worst <= 320.0} {
        continue
    }
    lassign [far_group $driver $loads] far location
    puts [format "patch: net %s, %d loads, slew %.1f ps, %d to a copy of %s" [$net getName] [llength $loads] $worst \
        [llength $far] [[$driver getInst] getName]]
    if {!$dry && [llength $far] && [llength $far] < [llength $loads]} {
        clone_driver $net $far $location patch_fanout
        incr split
    }
}
puts "patch: $clock_clones clock drivers copied, $split wide nets split"
if {$dry} {
    exit
}

# PLACEMENT
# New and moved cells legalised, every other cell locked
source flow/blocks.tcl
set locked {}
foreach inst [$block getInsts] {
    if {![string match patch_* [$inst getName]] && $inst ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
move_off_blocks
detailed_placement -max_displacement {60 60}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
write_db $::env(PATCH_OUT)
