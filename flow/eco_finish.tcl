# ROUTING
# Only the nets that gained or lost a pin are routed, on M2 to M4. Every one of them had its wires
# on M1 to M4 before the ECO, so the detailed router can take M4 as its top layer without routing
# any net anew for wire above it.
foreach net [dict values $touched] {
    if {[wire_level $net] > $top_level} {
        error "ECO: [$net getName] has wires above M4"
    }
}
foreach net [dict values $cut] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $touched] nets touched: [lsort [dict keys $touched]]"
puts "ECO: [dict size $cut] nets lost a pin and are routed anew: [lsort [dict keys $cut]]"
global_route -end_incremental

# HELD NETS
# The detailed router also moves the wires of neighbouring nets to make room for a changed one.
# Every other net is made special while it routes, with a copy of its wires as special wires,
# so that the changed nets are routed around them and nothing else moves. Their own wires stay
# as they are, and the copies are removed after. The router counts the copies' own spacing
# against each other as violations, which the check after their removal does not see.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shape_itr begin [$net getWire]
    while {[$shape_itr next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $net setSpecial
    lappend held $net
}
puts "ECO: [llength $held] nets held as special wiring"

detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $reports/eco_drc.rpt -verbose 0

foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
foreach net [dict values $touched] {
    if {[wire_level $net] > $top_level} {
        error "ECO: the router took [$net getName] above M4"
    }
}
set_routing_layers -signal $signal_layers -clock $clock_layers

set out [open $reports/eco_nets.rpt w]
foreach name [lsort [dict keys $touched]] {
    puts $out $name
}
close $out

# CHECKS
drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antenna.rpt
foreach supply {VDD VSS} {
    check_power_grid -net $supply -error_file $reports/final_grid_$supply.rpt
}

# DATABASE, LAYOUT AND NETLIST
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $build/final.v
write_verilog -include_pwr_gnd -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $build/final_power.v

# TIMING AFTER
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner ss $build/final.spef
read_spef -corner ff $build/final.spef
report_worst_slack -max > $reports/eco_after.rpt
report_worst_slack -min >> $reports/eco_after.rpt
report_tns >> $reports/eco_after.rpt
