set platform $::env(FLOW_HOME)/platforms/asap7
set kit $::env(KIT_DIR)
set_thread_count $::env(THREADS)

source $platform/liberty_suppressions.tcl

# CORNERS
# Slow is SS at 0.63 V and 100 C, fast is FF at 0.77 V and 0 C, and TT serves
# only the block's views. Each view is written with one corner loaded, because
# with both the fast view took the slow clock-to-output.
set processes {slow SS fast FF typical TT}
set corners [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
    set process [dict get $processes $corner]
    foreach lib [lsort [glob $kit/asap7sc7p5t_*_${process}_nldm_*.lib]] {
        read_liberty -corner $corner $lib
    }
    foreach lib {fakeregfile_128x64 fakeram_256x128} {
        read_liberty -corner $corner $kit/$lib.lib
    }
    foreach lib $::env(BLOCK_LIBS) {
        read_liberty -corner $corner [string map [list CORNER $corner] $lib]
    }
}
