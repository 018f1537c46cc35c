source flow/setup.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# M2 is half taken by the cells' pins and rails, so it gets the largest share held back.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
with_test_controls_free {
    repair_design
}
repair_timing -setup -setup_margin 5
with_hold_cells {
    repair_timing -hold -hold_margin 5 {*}$hold_options
}
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt

estimate_parasitics -global_routing
report_worst_slack -max > $reports/groute_summary.rpt
report_worst_slack -min >> $reports/groute_summary.rpt
report_tns >> $reports/groute_summary.rpt

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/route_drc.rpt -verbose 0

# REPAIR ON EXTRACTED WIRES
# The router's hooks may repair once more after routing.
if {[info procs repair_on_extraction] ne ""} {
    with_hold_cells {
        repair_on_extraction
    }
}

# ANTENNAS
# The router cures antenna violations with metal jumpers as it goes. The kit's LEF states no
# antenna rules, so the check finds nothing here and stays for a kit that does.
check_antennas -report_file $reports/route_antenna.rpt

# DATABASE
# Written before extraction, which drops the router's patches.
write_db $build/route.odb
write_def $build/route.def

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef -corner ss $build/route.spef
read_spef -corner ff $build/route.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/route_hold.rpt
report_worst_slack -max > $reports/route_summary.rpt
report_worst_slack -min >> $reports/route_summary.rpt
report_tns >> $reports/route_summary.rpt
report_wire_length -summary >> $reports/route_summary.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
