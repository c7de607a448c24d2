source flow/setup.tcl
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
read_db $build/4_place.odb

# TIMING VIEW
# The functional constraints without drivers, one corner per session.
set ::timing_model_view 1
read_sdc constraints/reduce_slice.func.sdc
source flow/settings.tcl
estimate_parasitics -placement
write_timing_model -library_name reduce_slice_$corner -cell_name reduce_slice $build/views/reduce_slice_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/reduce_slice.lef
}
