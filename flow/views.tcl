source flow/setup.tcl

read_db $build/final.odb
set ::clock_tree_built 1
set port_drivers 0
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef -corner $corners $build/final.spef

# TIMING MODEL
write_timing_model -library_name ${design}_$corners $build/${design}_$corners.lib

# ABSTRACT
# One abstract serves both corners, so the slow-corner session writes it.
if {$corners eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
