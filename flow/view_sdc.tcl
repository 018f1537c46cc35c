source flow/setup.tcl

set views $build/views
set mode $::env(HE_MODE)
read_db $build/final.odb

# CONSTRAINTS OF THE MODE
# Read in sign-off's order, parasitics first and then the SDC with the tree built, so that the
# reference register of each port budget is chosen on the extracted wires. The file that is
# written holds every value resolved and needs no other file.
read_spef -corner $corners $views/${design}_$corners.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 6 $views/${design}_$mode.sdc
