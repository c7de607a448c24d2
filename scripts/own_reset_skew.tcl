source scripts/own_read_flat.tcl
set clocks $::env(OWN_CLOCKS)
if {$clocks ni {propagated ideal}} {
    error "OWN_CLOCKS must be propagated or ideal, not $clocks"
}
set out [open $::env(OWN_OUT).part w]

proc figure {name value} {
    puts $::out "FIGURE $name $value"
}

proc note {text} {
    puts $::out "NOTE $text"
}

note "func at $corner, parasitics $parasitics, clocks $clocks, netlists $::env(OWN_TOP_NETLIST) and $::env(OWN_SLICE_NETLIST)"

# CONSTRAINTS
set ::clock_tree_built [expr {$clocks eq "propagated"}]
source constraints/allreduce_engine.func.sdc
# OpenSTA drops the early arrivals behind the hold false path on the reset
# ports, so it is lifted in this session to give the earliest releases.
unset_path_exceptions -hold -from [get_ports {core_rst_n ring_rst_n}]

# RECOVERY AND REMOVAL
# The largest entry of each table of the clear pin against CLK, from the
# Liberty file that holds the cell
proc release_constraints {lib_cell pin_name} {
    set path [get_property [get_property $lib_cell library] filename]
    set cell_name [get_name $lib_cell]
    set stream [open $path]
    set text [read $stream]
    close $stream
    set start [string first "cell ($cell_name)" $text]
    if {$start < 0} {
        error "no cell $cell_name in $path"
    }
    set end [string first "\n  cell (" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set pin_start [string first "pin ($pin_name)" $body]
    if {$pin_start < 0} {
        error "no pin $pin_name of $cell_name in $path"
    }
    set pin_end [string first "\n    pin (" $body [expr {$pin_start + 1}]]
    set pin_text [string range $body $pin_start [expr {$pin_end < 0 ? "end" : $pin_end}]]
    set found [dict create]
    foreach group [lrange [split [string map [list "timing ()" \x01] $pin_text] \x01] 1 end] {
        if {![regexp {related_pin\s*:\s*"CLK"} $group]
            || ![regexp {timing_type\s*:\s*(recovery|removal)_rising\s*;} $group -> type]} {
            continue
        }
        set table [string first "values (" $group [string first rise_constraint $group]]
        set table_end [string first ")" $group $table]
        set numbers [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} \
            [string range $group [expr {$table + 8}] $table_end]]
        if {$table < 0 || ![llength $numbers]} {
            error "no $type table for $cell_name/$pin_name in $path"
        }
        set largest [tcl::mathfunc::max {*}$numbers]
        if {![dict exists $found $type] || $largest > [dict get $found $type]} {
            dict set found $type $largest
        }
    }
    foreach type {recovery removal} {
        if {![dict exists $found $type]} {
            error "no $type check on $cell_name/$pin_name in $path"
        }
    }
    return $found
}

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}

# SYNCHRONISER FLOPS
# A clear pin that a reset port reaches belongs to a reset_sync first or
# second stage, or it is counted as a stray.
set async_pins [dict create]
foreach pin [all_registers -async_pins] {
    dict set async_pins [get_full_name $pin] $pin
}
set constraint_cache [dict create]

foreach {key port clock} {core core_rst_n core_clk ring ring_rst_n ring_clk} {
    set period [get_property [get_clocks $clock] period]
    figure period.$key [format %.1f $period]
    set endpoints {}
    foreach path [find_timing_paths -from [get_ports $port] -unconstrained -path_delay max \
            -group_path_count 10000 -endpoint_path_count 1] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    note "$port reaches [llength [lsort -unique $endpoints]] endpoints"

    set strays {}
    set no_arrival {}
    set releases {}
    set recovery ""
    set removal ""
    foreach name [lsort -unique $endpoints] {
        if {![dict exists $async_pins $name]} {
            lappend strays $name
            continue
        }
        set pin [dict get $async_pins $name]
        set cell [get_cells -of_objects $pin]
        set cell_name [get_full_name $cell]
        if {![regexp {^(?:u_slice_([0-7])/)?[^/]+\.stage([12])_reg$} $cell_name -> slice stage]} {
            lappend strays $name
            continue
        }
        set level [expr {$slice eq "" ? "top" : "slice$slice"}]

        # Release at the clear pin
        set data_late [get_property $pin arrival_max_rise]
        set data_early [get_property $pin arrival_min_rise]

        # Own clock edge
        set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
        if {[llength $clock_pin] != 1} {
            lappend no_arrival $cell_name
            continue
        }
        if {$clocks eq "propagated"} {
            set clock_late [get_property $clock_pin arrival_max_rise]
            set clock_early [get_property $clock_pin arrival_min_rise]
        } else {
            set clock_late 0.0
            set clock_early 0.0
        }
        if {![finite $data_late] || ![finite $data_early] || ![finite $clock_late] || ![finite $clock_early]} {
            lappend no_arrival $cell_name
            continue
        }
        set latest [expr {$data_late - $clock_early}]
        set earliest [expr {$data_early - $clock_late}]
        figure release_latest.$key.$level.stage$stage.$corner [format %.1f $latest]
        figure release_earliest.$key.$level.stage$stage.$corner [format %.1f $earliest]
        lappend releases [list $cell_name $latest $earliest]

        set lib_cell [get_property $cell liberty_cell]
        set cache_key "[get_full_name $lib_cell] [get_property $pin lib_pin_name]"
        if {![dict exists $constraint_cache $cache_key]} {
            dict set constraint_cache $cache_key [release_constraints $lib_cell [get_property $pin lib_pin_name]]
        }
        set checks [dict get $constraint_cache $cache_key]
        if {$recovery eq "" || [dict get $checks recovery] > $recovery} {
            set recovery [dict get $checks recovery]
        }
        if {$removal eq "" || [dict get $checks removal] > $removal} {
            set removal [dict get $checks removal]
        }
        note "$key $level stage $stage is $cell_name ([get_name $lib_cell])"
    }

    figure strays.$key.$corner [llength $strays]
    if {[llength $strays]} {
        note "$port also reaches [lrange $strays 0 4]"
    }
    figure no_arrival.$key.$corner [llength $no_arrival]
    if {[llength $no_arrival]} {
        note "no release or clock arrival at [lrange $no_arrival 0 4]"
    }
    if {![llength $releases]} {
        note "$port reaches no synchroniser"
        continue
    }

    # Window and margin
    set latest [lindex [lsort -real -decreasing -index 1 $releases] 0]
    set earliest [lindex [lsort -real -increasing -index 2 $releases] 0]
    set window [expr {[lindex $latest 1] - [lindex $earliest 2]}]
    figure recovery.$key.$corner [format %.1f $recovery]
    figure removal.$key.$corner [format %.1f $removal]
    figure window.$key.$corner [format %.1f $window]
    figure margin.$key.$corner [format %.1f [expr {$period - $window - ($recovery + $removal)}]]
    note "$key latest release at [lindex $latest 0], earliest at [lindex $earliest 0]"
}

puts $out "END"
close $out
file rename -force $::env(OWN_OUT).part $::env(OWN_OUT)
