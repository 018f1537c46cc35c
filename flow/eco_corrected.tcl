source flow/setup.tcl

set base $::env(HE_BASE)
read_db $base/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: [$inst getName]/$pin is open"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "ECO: net [$net getName] has no cell driver"
}

proc expect_master {inst pattern what} {
    set master [[$inst getMaster] getName]
    if {![string match $pattern $master]} {
        error "ECO: $what is driven by [$inst getName] ($master), not $pattern"
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# TIMING BEFORE
# The router's extraction, as for the figures after. Sign-off's own figures come from its runs.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
read_spef -corner ss $build/eco_before.spef
read_spef -corner ff $build/eco_before.spef
report_worst_slack -max > $reports/eco_before.rpt
report_worst_slack -min >> $reports/eco_before.rpt
report_tns >> $reports/eco_before.rpt
report_checks -through [get_pins {u_pipeline.u_directory.wb_correct$_DFF_P_/QN}] -path_delay max -corner ss \
    >> $reports/eco_before.rpt

# SIGNALS OF THE CHANGE
# Every register keeps its RTL name, and each flop has only QN, which holds the complement of
# the register. The status decode and the read strobe are taken where the read mux of bit 4
# already forms them.
set correction_flop [find_inst {u_pipeline.u_directory.wb_correct$_DFF_P_}]
set correction_n [pin_net $correction_flop QN]

set read_data_flop [find_inst {u_ring.u_core_registers.read_data[4]$_DFFE_PP_}]
set read_data_next [pin_net $read_data_flop D]
set hold_mux [driver_of $read_data_next]
expect_master $hold_mux OAI22* "read_data\[4\]/D"

# The mux holds the register unless its read strobe is high: Y = (read & value) | (~read & old).
set read_n [pin_net $hold_mux B1]
set read_strobe [driver_of $read_n]
expect_master $read_strobe INV* "the read strobe's complement"
expect_master [driver_of [pin_net $read_strobe A]] AND4* "the read strobe"

# The decode of address 0x02 is the only net of the read mux that is low for STATUS alone.
set status_n [$block findNet _023037_]
if {$status_n eq "NULL"} {
    error "ECO: no net _023037_ for the STATUS decode"
}
expect_master [driver_of $status_n] OR4* "the STATUS decode"
proc check_decode_source {net} {
    set source [driver_of $net]
    if {[string match SDFH* [[$source getMaster] getName]]} {
        if {![string match {u_ring.u_node.request_address*} [$source getName]]} {
            error "ECO: the STATUS decode reaches [$source getName]"
        }
        return
    }
    foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
            check_decode_source [$iterm getNet]
        }
    }
}
foreach iterm [[driver_of $status_n] getITerms] {
    if {[$iterm isInputSignal]} {
        check_decode_source [$iterm getNet]
    }
}

# The core reset as error_parked takes it: that register's next state is AOI21(~parked, ~report, rst).
set parked_next [driver_of [pin_net [find_inst {u_ring.u_core_registers.error_parked$_DFFE_PP_}] D]]
expect_master $parked_next AOI21* "error_parked/D"
set reset [pin_net $parked_next B]

# The reset tree: every net behind the same source through buffers and inverter pairs, each with
# its polarity against the net above.
proc tree_root {net} {
    set inverted 0
    while {1} {
        set inst [driver_of $net]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)} $master]} {
            return [list $net $inverted]
        }
        set inverted [expr {$inverted ^ [string match INV* $master]}]
        set net [pin_net $inst A]
    }
}
lassign [tree_root $reset] reset_root reset_root_inverted
set reset_nets {}
set frontier [list [list $reset_root $reset_root_inverted]]
while {[llength $frontier] > 0} {
    set next {}
    foreach entry $frontier {
        lassign $entry net inverted
        if {!$inverted} {
            lappend reset_nets $net
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master] && ![string match spare_* [$inst getName]]} {
                lappend next [list [pin_net $inst Y] [expr {$inverted ^ [string match INV* $master]}]]
            }
        }
    }
    set frontier $next
}
puts "ECO: reset tree from [$reset_root getName], [llength $reset_nets] nets of the reset's polarity"

# SPARE CLUSTERS
# A cluster is the 16 cells named spare_NN_*. One that the ECO may take has every input on its
# own tie net and every output open.
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_(.*)$} [$inst getName] -> cluster role]} {
        dict set clusters $cluster $role $inst
    }
}
proc cluster_free {cluster} {
    set tie_net [$::block findNet ${cluster}_tie_lo]
    dict for {role inst} [dict get $::clusters $cluster] {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq "CLK"} {
                continue
            }
            set net [$iterm getNet]
            if {$role eq "tielo" || [$mterm getIoType] eq "INPUT"} {
                if {$net ne $tie_net} {
                    return 0
                }
            } elseif {$net ne "NULL"} {
                return 0
            }
        }
    }
    return 1
}
proc cluster_centre {cluster} {
    set xs {}
    set ys {}
    dict for {role inst} [dict get $::clusters $cluster] {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# Nearest pin of a net to a point
proc net_reach {net point} {
    set best 1e30
    foreach iterm [$net getITerms] {
        set best [expr {min($best, [distance [centre [$iterm getInst]] $point])}]
    }
    return $best
}

# CLUSTER CHOICE
# The logic cluster is the free one with the least summed distance to what its cells connect
# to: the read strobe, the decode, the read mux and its register, the nearest net of the reset
# tree and the correction register. wb_correct drives a path with little more than 160 ps of
# slack from an x1 flop, so the long wire to the logic hangs on a spare buffer of the free
# cluster nearest that flop.
set anchors [list [centre $read_strobe] [centre [driver_of $status_n]] [centre $hold_mux] \
    [centre $read_data_flop] [centre $correction_flop]]
set best_cluster ""
set best_cost 1e30
set costs {}
foreach cluster [lsort [dict keys $clusters]] {
    if {![cluster_free $cluster]} {
        continue
    }
    set point [cluster_centre $cluster]
    set cost 0
    foreach anchor $anchors {
        set cost [expr {$cost + [distance $anchor $point]}]
    }
    set reach 1e30
    foreach net $reset_nets {
        set reach [expr {min($reach, [net_reach $net $point])}]
    }
    set cost [expr {$cost + $reach}]
    lappend costs [list $cluster $cost]
    if {$cost < $best_cost} {
        set best_cost $cost
        set best_cluster $cluster
    }
}
if {$best_cluster eq ""} {
    error "ECO: no free spare cluster"
}
set logic_point [cluster_centre $best_cluster]
set reset_net ""
set reach 1e30
foreach net $reset_nets {
    set this [net_reach $net $logic_point]
    if {$this < $reach} {
        set reach $this
        set reset_net $net
    }
}

set buffer_cluster ""
set nearest 1e30
foreach cluster [dict keys $clusters] {
    if {$cluster ne $best_cluster && [cluster_free $cluster]} {
        set this [distance [cluster_centre $cluster] [centre $correction_flop]]
        if {$this < $nearest} {
            set nearest $this
            set buffer_cluster $cluster
        }
    }
}

set out [open $reports/eco_clusters.rpt w]
foreach entry [lsort -real -index 1 $costs] {
    puts $out [format "%s %8.1f um" [lindex $entry 0] [microns [lindex $entry 1]]]
}
close $out
puts [format "ECO: logic in %s at (%.1f, %.1f), summed reach %.1f um; buffer in %s, %.1f um from wb_correct" \
    $best_cluster {*}[lmap value $logic_point {microns $value}] [microns $best_cost] $buffer_cluster [microns $nearest]]
puts [format "ECO: reset from net %s, %.1f um away" [$reset_net getName] [microns $reach]]

# SCAN CHAIN
# The chains are followed from scan_in over buffers and inverters. The new register joins the
# chain that passes nearest among those with the fewest flops, so that chains 0 to 14 stay within
# one flop of each other, ahead of the flop of that chain nearest the cluster.
proc next_scan_pin {net chain} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set found [next_scan_pin [pin_net $inst Y] $chain]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}
set chain_flops {}
for {set chain 0} {$chain < 15} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {[set pin [next_scan_pin $net $chain]] ne ""} {
        lappend flops [$pin getInst]
        set net [pin_net [$pin getInst] QN]
    }
    dict set chain_flops $chain $flops
}
set shortest [tcl::mathfunc::min {*}[lmap flops [dict values $chain_flops] {llength $flops}]]
set next_flop ""
set nearest 1e30
dict for {chain flops} $chain_flops {
    if {[llength $flops] != $shortest} {
        continue
    }
    foreach flop [lrange $flops 1 end] {
        set this [distance [centre $flop] $logic_point]
        if {$this < $nearest} {
            set nearest $this
            set next_flop $flop
            set scan_chain $chain
        }
    }
}
puts [format "ECO: chain %d (%d flops), ahead of %s, %.1f um from the cluster" \
    $scan_chain $shortest [$next_flop getName] [microns $nearest]]

# ROUTING LAYERS
# The global router must see the edits to route the changed nets, so it starts here. Their
# routes are kept to M2 to M4, so that M5 to M9 and the vias above V3 keep their shapes.
set_routing_layers -signal M2-M4 -clock $clock_layers
set_global_routing_layer_adjustment M5-M7 1.0
global_route -start_incremental

# REWIRING
# The register:  corrected' = ~rst & (wb_correct | (corrected & ~status_read))
# The read mux:  read_data[4]' = old | (status_read & corrected)
#   status_read  = NOR2(~read, ~status)
#   kept         = NOR2(~corrected, status_read)
#   kept_n       = INV(kept)
#   next         = AOI21(~wb_correct, kept_n, rst)
#   corrected    = INV(~corrected)
#   read_next    = AO22(status_read, corrected, old, old)
set cells [dict get $clusters $best_cluster]
set flop [dict get $cells sdfh]
set touched {}

# Nets that lose a pin are routed anew. Nets that only gain one keep their wires, and the
# router adds the branch to the new pin.
set cut {}
proc release {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
            dict set ::touched [[$iterm getNet] getName] [$iterm getNet]
            dict set ::cut [[$iterm getNet] getName] [$iterm getNet]
            $iterm disconnect
        }
    }
}

proc wire {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        dict set ::touched [[$iterm getNet] getName] [$iterm getNet]
        dict set ::cut [[$iterm getNet] getName] [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "ECO: net $name exists"
    }
    return $net
}

set used [list $flop [dict get $cells nor2_0] [dict get $cells nor2_1] [dict get $cells invx2_0] \
    [dict get $cells aoi21] [dict get $cells invx2_1] [dict get $cells ao22] \
    [dict get [dict get $clusters $buffer_cluster] bufx2]]
# The spares and their tie nets are dont_touch, and the tie nets stay so for the cells left.
set tie_nets {}
foreach inst $used {
    $inst setDoNotTouch 0
    regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster
    dict set tie_nets $cluster [$block findNet ${cluster}_tie_lo]
}
foreach net [dict values $tie_nets] {
    $net setDoNotTouch 0
}
foreach inst $used {
    release $inst
}
foreach net [dict values $tie_nets] {
    $net setDoNotTouch 1
}

set corrected_n [new_net u_ring.u_core_registers.corrected_n]
set corrected [new_net u_ring.u_core_registers.corrected]
set status_read [new_net u_ring.u_core_registers.status_read]
set kept [new_net eco_corrected_kept]
set kept_n [new_net eco_corrected_kept_n]
set corrected_next [new_net eco_corrected_next]
set correction_far [new_net eco_correction_n_buffered]
set read_next [new_net eco_read_data_4_next]

set buffer [dict get [dict get $clusters $buffer_cluster] bufx2]
wire $buffer A $correction_n
wire $buffer Y $correction_far

wire [dict get $cells nor2_0] A $read_n
wire [dict get $cells nor2_0] B $status_n
wire [dict get $cells nor2_0] Y $status_read

wire [dict get $cells nor2_1] A $corrected_n
wire [dict get $cells nor2_1] B $status_read
wire [dict get $cells nor2_1] Y $kept

wire [dict get $cells invx2_0] A $kept
wire [dict get $cells invx2_0] Y $kept_n

wire [dict get $cells aoi21] A1 $correction_far
wire [dict get $cells aoi21] A2 $kept_n
wire [dict get $cells aoi21] B $reset_net
wire [dict get $cells aoi21] Y $corrected_next

wire [dict get $cells invx2_1] A $corrected_n
wire [dict get $cells invx2_1] Y $corrected

wire [dict get $cells ao22] A1 $status_read
wire [dict get $cells ao22] A2 $corrected
wire [dict get $cells ao22] B1 $read_data_next
wire [dict get $cells ao22] B2 $read_data_next
wire [dict get $cells ao22] Y $read_next
wire $read_data_flop D $read_next

# The register goes into the chain ahead of the chosen flop, and takes that flop's scan enable.
set scan_net [pin_net $next_flop SI]
wire $flop D $corrected_next
wire $flop SE [pin_net $next_flop SE]
wire $flop SI $scan_net
wire $flop QN $corrected_n
wire $next_flop SI $corrected_n

set out [open $reports/eco_cells.rpt w]
foreach inst $used {
    puts $out [format "%-22s %-20s (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
        {*}[lmap value [centre $inst] {microns $value}]]
}
close $out

# SCAN REPORT
# The stitching report of the start, with the chosen chain one flop longer.
set in [open $base/reports/scan_chains.rpt]
set out [open $reports/scan_chains.rpt w]
foreach line [split [string trimright [read $in] \n] \n] {
    if {[regexp {^chain\s+(\d+)\s+(\d+) flops(.*)$} $line -> chain length rest] && $chain == $scan_chain} {
        set line [format "chain %2d %6d flops%s" $chain [expr {$length + 1}] $rest]
    }
    puts $out $line
}
close $in
close $out

# ROUTING
# Only the nets that gained or lost a pin are routed again. The detailed router keeps the flow's
# layer range, since a lower top layer routes every net with wire above it anew.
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
# as they are, and the copies are removed after.
set held {}
set shape_itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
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

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_drc.rpt -verbose 0

foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}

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
foreach pin [list [$flop getName]/D [$read_data_flop getName]/D [$next_flop getName]/SI] {
    report_checks -to [get_pins $pin] -path_delay max -corner ss -format full_clock_expanded >> $reports/eco_after.rpt
    report_checks -to [get_pins $pin] -path_delay min -corner ff -format full_clock_expanded >> $reports/eco_after.rpt
}
report_checks -through [get_pins [$correction_flop getName]/QN] -path_delay max -corner ss >> $reports/eco_after.rpt
report_worst_slack -max
report_worst_slack -min

# GDS
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/stream_gds.py $build/final.def $build/final.gds >@ stdout
