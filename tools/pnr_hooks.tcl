# TREE
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
set cts_options {-max_skew 40}

# REPAIR
# Hold repair pads no end that already meets its margin, and an ECO changes only the cells of
# failing paths, so that few nets are routed again.
set hold_options {-hold_missed_only}
set eco_setup_options {-few_cells}

# REPAIR ON EXTRACTED WIRES
# Once detailed routing is done, timing is repaired again on extracted wires and the changes
# are routed. Extraction times long wires faster than the estimates do: an input's hold to a
# distant scan flop was 7 ps worse there than repair had seen it. The sign-off's one-corner
# sessions read hold 5 to 7 ps below the flow (900 MHz: +8.1 against +1.2 ps; the first 1 GHz
# trials +8.2 against +6.4 ps and +8.1 against +3.1 ps), so the margin of 15 ps leaves the
# sign-off about 8 ps.
proc repair_on_extraction {} {
    global platform reports hold_options
    repair_routed_timing -hold_margin 15 -hold_args $hold_options \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/route_drc.rpt]
}
