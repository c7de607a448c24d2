# Usage: LEVEL=allreduce_engine|reduce_slice|flat MODE=shift CORNER=slow TREE=1 [SDC=file] [PATHS=file] [NETLIST_OUT=file] OUT=file sta -no_init -exit scripts/scan_enable_report.tcl
set level $::env(LEVEL)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "shift"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set tree [expr {[info exists ::env(TREE)] ? $::env(TREE) : 1}]
set design [expr {$level eq "reduce_slice" ? "reduce_slice" : "allreduce_engine"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.$mode.sdc"}]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out [open $::env(OUT) w]

# LIBERTY
set process [dict get {slow SS fast FF typical TT} $corner]
set kit [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "$build/kit"}]
set kit_libs [lsort [glob -nocomplain $kit/asap7sc7p5t_*_${process}_nldm_*.lib]]
if {[llength $kit_libs] != 15} {
    error "expected 15 kit Liberty files for $process in $kit, found [llength $kit_libs]"
}
foreach lib $kit_libs {
    read_liberty $lib
}
foreach lib {fakeregfile_128x64 fakeram_256x128} {
    read_liberty $kit/$lib.lib
}

# NETLISTS
# The top alone keeps its slices as black boxes, as its synthesis does.
set netlists [dict get {reduce_slice reduce_slice allreduce_engine allreduce_engine flat {reduce_slice allreduce_engine}} $level]
foreach name $netlists {
    set netlist $build/$name/synth.v
    if {![file readable $netlist]} {
        error "cannot read the netlist $netlist"
    }
    read_verilog $netlist
}
link_design $design
sta::set_thread_count 2

# SCAN SWAP
# As the floorplan stage does it: each DFFHQNx* becomes the SDFHx* of the same
# drive and flavour with SE on its level's scan_en. SI stays open, since the
# chains are stitched only after placement.
set swapped 0
foreach flop [get_cells -hierarchical -filter "ref_name =~ DFFHQNx*"] {
    set name [get_full_name $flop]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [get_property $flop ref_name] -> drive flavour]} {
        error "no scan twin for [get_property $flop ref_name] at $name"
    }
    set nets {}
    foreach pin [get_pins -of_objects $flop] {
        dict set nets [get_property $pin lib_pin_name] [get_nets -quiet -of_objects $pin]
    }
    set scope [expr {[regexp {^(u_slice_[0-7])/} $name -> slice] ? "$slice/" : ""}]
    delete_instance $flop
    make_instance $name SDFHx${drive}_ASAP7_75t_$flavour
    dict for {pin net} $nets {
        if {$net ni {"" NULL}} {
            connect_pin $net $name/$pin
        }
    }
    connect_pin [get_nets ${scope}scan_en] $name/SE
    incr swapped
}
puts $out "NOTE $level in $mode at $corner, $sdc, clock_tree_built $tree, $swapped flops given their scan twin"
# The swapped netlist of one level, for a flat session of scripts/own_flat.tcl
if {[info exists ::env(NETLIST_OUT)]} {
    write_verilog $::env(NETLIST_OUT)
}

# PRE-LAYOUT SCAN_EN
# The synthesized scan_en net has no buffers, and one BUFx4 into it takes over
# 10 ns. The port drives it as an ideal net here, so that its registers see the
# SDC's window itself.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set kept {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ne "scan_en"} {
            lappend kept $port
        }
    }
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
}

# CONSTRAINTS
set ::clock_tree_built $tree
source $sdc
set_input_transition 0 [get_ports scan_en]

# PRE-LAYOUT GROUP CLOCKS
# The group clock nets have no tree yet either. Each group clock is taken as
# ideal from its mode mux, with the taps and the test mux in front of it as its
# source latency.
foreach clock [get_clocks -quiet shift_group_*] {
    set group [string range [get_name $clock] end end]
    set mux_input [get_pins "u_test_clock_control.group\\\[$group\\\].u_mode_mux.select_cell/B1"]
    set early [get_property $mux_input arrival_min_rise]
    set late [get_property $mux_input arrival_max_rise]
    unset_propagated_clock $clock
    set_clock_latency -source -early $early $clock
    set_clock_latency -source -late $late $clock
    puts $out [format "NOTE %s source latency %.1f to %.1f ps" [get_name $clock] $early $late]
}

# ENDPOINTS
proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}

proc group_of {name} {
    global level
    if {$level eq "reduce_slice"} {
        return slice
    }
    if {[regexp {^u_slice_([0-7])/} $name -> slice]} {
        return group[expr {$slice % 4}]
    }
    return group0
}

set endpoints [dict create]
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
foreach pin [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == SE"] {
    dict lappend endpoints "scan_enable [group_of [get_full_name $pin]]" $pin
}
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
foreach pin [get_pins -quiet -of_objects $clock_gates -filter "lib_pin_name == SE"] {
    dict lappend endpoints "gate_test_enable [group_of [get_full_name $pin]]" $pin
}
if {$level ne "reduce_slice"} {
    dict set endpoints "tap_select_d tap3_fall" [get_pins u_test_clock_control.shift_select_reg/D]
    for {set group 0} {$group < 4} {incr group} {
        dict set endpoints "mux_select group$group" \
            [get_pins "u_test_clock_control.group\\\[$group\\\].u_test_mux.select_cell/A2 u_test_clock_control.group\\\[$group\\\].u_test_mux.select_cell/B2"]
    }
}

# One line per set: pins, pins with a setup and with a hold check, and the worst of each
proc worst {pins property} {
    set timed 0
    set worst ""
    set worst_pin ""
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {![finite $slack]} continue
        incr timed
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin $pin
        }
    }
    return [list $timed $worst $worst_pin]
}

set reported {}
dict for {key pins} $endpoints {
    lassign [worst $pins slack_max] setup_timed setup setup_pin
    lassign [worst $pins slack_min] hold_timed hold hold_pin
    set line "ENDPOINTS $key pins [llength $pins] setup_timed $setup_timed hold_timed $hold_timed"
    if {$setup ne ""} {
        append line [format " setup %.1f at %s" $setup [get_full_name $setup_pin]]
        lappend reported max $setup_pin
    }
    if {$hold ne ""} {
        append line [format " hold %.1f at %s" $hold [get_full_name $hold_pin]]
        lappend reported min $hold_pin
    }
    puts $out $line
    # Three more pins of each set, by name
    foreach pin [lrange [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $pins] 0 2] {
        puts $out [format "SAMPLE %s %s setup %s hold %s" $key [get_full_name $pin] \
            [expr {[finite [get_property $pin slack_max]] ? [format %.1f [get_property $pin slack_max]] : "none"}] \
            [expr {[finite [get_property $pin slack_min]] ? [format %.1f [get_property $pin slack_min]] : "none"}]]
    }
}
puts $out "END"
close $out

# PATHS
# The worst path of each set, for the run record
if {[info exists ::env(PATHS)]} {
    sta::redirect_file_begin $::env(PATHS)
    foreach {delay pin} $reported {
        report_checks -path_delay $delay -to $pin -format full_clock -digits 1
    }
    sta::redirect_file_end
}
