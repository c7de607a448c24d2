source flow/setup.tcl
set build $::env(BUILD_DIR)
read_db $build/2_floorplan.odb
source flow/settings.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# Bumps stand at a 50 um pitch over the whole die in a checkerboard, so that a
# VDD bump's four nearest neighbours are VSS and each rail's bumps stand 71 um
# apart on the diagonals. Alternate columns put each rail's bumps 100 um apart
# across the die and dropped 9.79% on VDD (run S4).
set bump_pitch 50.0
set pad 16.0
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set columns [expr {int(floor($die_width / $bump_pitch))}]
set rows [expr {int(floor($die_height / $bump_pitch))}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]

# CORE GRID
# M1 and M2 follow the rows of the spine, channels and strips, and M5 and M6
# straps cross them as in the slice. M7 straps run over everything and land on
# the slices' M6 pins. M8 and M9 carry power alone, as a mesh of both rails that
# covers two thirds of each layer, so that every bump pad lies on straps of its
# rail wherever it stands. The M9 straps are the top's supply pins. M8 and M9
# straps are 1.9 um wide, under the kit's 2 um limit.
#
# The slices draw 96% of the current, and the drop at their pins was set by M7
# (own IR at placement, 1.25 x power): with M7 straps of a rail every 10.8 um
# and M8 and M9 at half cover, 18.7 mV on VDD; every 5.4 um, 14.2 mV; every
# 5.4 um with two thirds cover above, 11.8 mV; every 2.7 um, 8.5 mV. M7 keeps 60%
# of its tracks for the top's routes over the slices.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between M6 and M7 and between M8 and M9 break the cut
# spacing rules, so their cut pitch is set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRIDS
# No halo: with one of 1.08 um the spine's M5 straps stopped above the VSS rail
# of the row next to each slice (first row from 167.917 um, rail at 167.4 um),
# which then met no strap inside the spine and dropped 93.5 mV (run S4).
define_pdn_grid -name slice -voltage_domains CORE -macro -cells reduce_slice -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# SOURCES
# Each bump's pad feeds the M9 straps of its rail that lie under it, at five
# points along each strap's centre line. The points are committed as the
# sign-off configuration's feed points (make signoff-sources).
set block [ord::get_db_block]
set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                dict lappend straps $name [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
            }
        }
    }
}
set points {VDD {} VSS {}}
for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $bump_pitch}]
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$first_y + $row * $bump_pitch}]
        set name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set fed 0
        foreach strap [dict get $straps $name] {
            lassign $strap strap_x low high
            if {abs($strap_x - $x) > $pad / 2.0 || $low > $y - $pad / 2.0 || $high < $y + $pad / 2.0} {
                continue
            }
            foreach step {-2 -1 0 1 2} {
                dict lappend points $name [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $step * $pad / 5.0}]]
            }
            incr fed
        }
        if {$fed == 0} {
            error "bumps: the $name bump at $x $y um lies on no M9 strap of its rail"
        }
    }
}
set sources [open $build/power_sources.toml w]
puts $sources "# Generated by flow/pdn_top.tcl from the M9 straps under each bump's"
puts $sources "# [format %.0f $pad] um pad, bumps in a checkerboard at a [format %.0f $bump_pitch] um pitch"
puts $sources "# (make signoff-sources); do not edit."
puts $sources {[power]}
foreach name {VDD VSS} {
    puts $sources "sources.$name = \["
    foreach point [dict get $points $name] {
        puts $sources "    $point,"
    }
    puts $sources "\]"
}
close $sources
puts [format "bumps: %d x %d at %.0f um in a checkerboard, %d VDD and %d VSS feed points" $columns $rows \
    $bump_pitch [llength [dict get $points VDD]] [llength [dict get $points VSS]]]

write_db $build/3_pdn.odb
