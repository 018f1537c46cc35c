source flow/setup.tcl

set views $build/views
file mkdir $views
read_db $build/final.odb

# ABSTRACT
# One abstract serves both corners, so the slow-corner session writes it. It is written ahead
# of extraction, which drops the router's patches.
if {$corners eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# PARASITICS
# The kit has one set of extraction rules, so both corners get the same extraction, as at sign-off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corners.spef

# TIMING MODEL
# The SDC is read without its port drivers, which belong to the hub: a model writer that
# counts a driver into its arcs would have the hub time it twice.
set ::clock_tree_built 1
set port_drivers 0
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef -corner $corners $views/${design}_$corners.spef
write_timing_model -library_name ${design}_$corners $views/${design}_$corners.lib
