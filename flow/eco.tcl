source flow/setup.tcl

read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# Sign-off's own extraction is used where a run has left it, else the wires are extracted here.
set signoff_parasitics build/signoff/$design/parasitics
if {[file exists $signoff_parasitics/SS.spef] && [file exists $signoff_parasitics/FF.spef]} {
    read_spef -corner ss $signoff_parasitics/SS.spef
    read_spef -corner ff $signoff_parasitics/FF.spef
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/eco_before.spef
    read_spef -corner ss $build/eco_before.spef
    read_spef -corner ff $build/eco_before.spef
}
report_worst_slack -max > $reports/eco_before.rpt
report_tns >> $reports/eco_before.rpt
report_worst_slack -min >> $reports/eco_before.rpt
with_test_controls_free {
    report_check_types -max_slew -max_capacitance -violators >> $reports/eco_before.rpt
}

# REPAIR
# Cells that stand are locked, so that only new and resized cells move in legalisation.
remove_fillers
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set standing [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
}

# With the hooks' options only the cells of failing paths change, so few nets are routed again.
global_route -start_incremental
with_test_controls_free {
    repair_design
}
repair_timing -setup {*}$eco_setup_options
repair_timing -hold {*}$hold_options

foreach inst [$block getInsts] {
    if {[dict exists $standing [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $standing [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# The wires of every net that touches a new, moved or resized cell are routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" ||
        ([dict exists $standing $name] && [dict get $standing $name] eq [list [$inst getLocation] [[$inst getMaster] getName]])} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_drc.rpt -verbose 0

# FILL AND OUTPUTS
# A set of fillers for each threshold, since a gap takes the implant of the cells beside it.
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $build/eco.odb
write_def $build/eco.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $build/eco.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef -corner ss $build/eco.spef
read_spef -corner ff $build/eco.spef
report_worst_slack -max > $reports/eco_after.rpt
report_tns >> $reports/eco_after.rpt
report_worst_slack -min >> $reports/eco_after.rpt
with_test_controls_free {
    report_check_types -max_slew -max_capacitance -violators >> $reports/eco_after.rpt
}
report_worst_slack -max
report_tns
report_worst_slack -min

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/stream_gds.py $build/eco.def $build/eco.gds >@ stdout
