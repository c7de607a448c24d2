# LIBERTY
# Plain OpenSTA keeps the slices as hierarchical instances, so that each copy
# can take the slice's parasitics by read_spef -path.
set corner $::env(OWN_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
sta::set_thread_count $::env(THREADS)
define_corners $corner
set kit $::env(KIT_DIR)
set kit_libs [lsort [glob -nocomplain $kit/asap7sc7p5t_*_${process}_nldm_*.lib]]
if {[llength $kit_libs] != 15} {
    error "expected 15 kit Liberty files for $process in $kit, found [llength $kit_libs]"
}
foreach lib $kit_libs {
    read_liberty -corner $corner $lib
}
foreach lib {fakeregfile_128x64 fakeram_256x128} {
    read_liberty -corner $corner $kit/$lib.lib
}

# NETLISTS
foreach name {OWN_SLICE_NETLIST OWN_TOP_NETLIST} {
    if {![file readable $::env($name)]} {
        error "cannot read the netlist $::env($name) ($name)"
    }
    read_verilog $::env($name)
}
link_design allreduce_engine
set slices [get_cells u_slice_*]
if {[llength $slices] != 8 || [llength [get_cells u_slice_0/*]] < 1000} {
    error "the top does not hold eight slice netlists"
}

# PARASITICS
# One extraction for both corners
set parasitics extracted
if {$::env(OWN_TOP_SPEF) eq "none" || $::env(OWN_SLICE_SPEF) eq "none"} {
    set parasitics none
} else {
    foreach name {OWN_SLICE_SPEF OWN_TOP_SPEF} {
        if {![file readable $::env($name)]} {
            error "cannot read the parasitics $::env($name) ($name)"
        }
    }
    read_spef $::env(OWN_TOP_SPEF)
    for {set slice 0} {$slice < 8} {incr slice} {
        read_spef -path u_slice_$slice $::env(OWN_SLICE_SPEF)
    }
}
