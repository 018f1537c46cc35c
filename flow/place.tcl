source flow/setup.tcl

read_db $build/floorplan.odb

# CONSTRAINTS
# A name in the SDC that matches nothing is only a warning in the timer, so the log of
# read_sdc is kept and searched.
tee -variable sdc_log [list read_sdc $sdc_file]
set unmatched [regexp -all -inline -line {^.*(not found|does nothing).*$} $sdc_log]
if {[llength $unmatched] > 0} {
    error "SDC names that match nothing:\n[join $unmatched \n]"
}

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM CLOCK GATES AHEAD OF THE TREE
# The tree sets each SRAM clock pin near the registers' mean arrival, and the pin's gate drives
# it through a driver in the nearest row, so the gate is clocked about 60 ps before the
# registers at SS. The ideal clocks are told so here, so that repair before the tree works on
# the gates' enables with their real budget.
set sram_gate_clocks {}
foreach entry [sram_clock_gates] {
    lappend sram_gate_clocks [get_pins [[lindex $entry 2] getName]/CLK]
}
set_clock_latency -60 $sram_gate_clocks
puts "SRAM clock gates: [llength $sram_gate_clocks], clocked 60 ps early for repair"

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# SCAN CHAINS
# Chains are stitched by location on the placed flops: ring_clk flops form chain 15 alone, and
# the clk flops are cut into 15 vertical stripes of equal count. Each chain runs down one half of
# its stripe and back up the other, so both ends lie near the scan pins on the north edge.
# The spare flops stay off the chains.
set chain_count 16

proc scan_flops_of {clock} {
    set names {}
    foreach cell [all_registers -clock $clock -cells] {
        set name [get_full_name $cell]
        if {[string match SDFH* [get_property $cell ref_name]] && ![string match spare_* $name]} {
            lappend names $name
        }
    }
    return $names
}

# {x y clock_net} of a flop
proc location_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [[[$inst findITerm CLK] getNet] getName]
}

# {name x y clock_net} sorted by x, then cut into parts of near equal size
proc split_by_x {flops parts} {
    set located [lsort -integer -index 1 [lmap name $flops {concat [list $name] [location_of $name]}]]
    set groups {}
    set total [llength $located]
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $total / $parts}]
        set last [expr {($part + 1) * $total / $parts - 1}]
        lappend groups [lrange $located $first $last]
    }
    return $groups
}

# Within a band the flops of one clock net (a gate output or clk, since the tree is not built
# yet) are stitched as one run, so that a scan hop seldom joins two gated branches. Such branches
# share the tree only near its root, and the derates on the rest cost most of those hops a hold
# buffer. Each run goes in the band's direction, and the runs follow their mean x.
proc band_order {located eastward} {
    set runs {}
    foreach entry $located {
        dict lappend runs [lindex $entry 3] $entry
    }
    set order [expr {$eastward ? "-increasing" : "-decreasing"}]
    set keyed {}
    dict for {net members} $runs {
        set sum 0.0
        foreach entry $members {
            set sum [expr {$sum + [lindex $entry 1]}]
        }
        lappend keyed [list [expr {$sum / [llength $members]}] [lsort -integer $order -index 1 $members]]
    }
    set flops {}
    foreach run [lsort -real $order -index 0 $keyed] {
        lappend flops {*}[lindex $run 1]
    }
    return $flops
}

# Bands of 10 um, walked down the west half and up the east half. The last band going down
# runs east, and the first band going up continues east from there.
set band_height [expr {10 * [$block getDbUnitsPerMicron]}]

proc serpentine {located} {
    global band_height
    set half [expr {[llength $located] / 2}]
    set order {}
    foreach part [list [lrange $located 0 [expr {$half - 1}]] [lrange $located $half end]] \
      direction {-decreasing -increasing} {
        set bands {}
        foreach entry $part {
            dict lappend bands [expr {[lindex $entry 2] / $band_height}] $entry
        }
        set keys [lsort -integer $direction [dict keys $bands]]
        set count [llength $keys]
        for {set index 0} {$index < $count} {incr index} {
            if {$direction eq "-decreasing"} {
                set eastward [expr {($count - 1 - $index) % 2 == 0}]
            } else {
                set eastward [expr {$index % 2 == 0}]
            }
            lappend order {*}[band_order [dict get $bands [lindex $keys $index]] $eastward]
        }
    }
    lmap entry $order {lindex $entry 0}
}

set core_flops [scan_flops_of clk]
set ring_flops [scan_flops_of ring_clk]
set shared [lmap name $ring_flops {expr {$name in $core_flops ? $name : [continue]}}]
if {[llength $shared] > 0} {
    error "flops clocked by both clocks: [lrange $shared 0 9]"
}

set chains {}
foreach stripe [split_by_x $core_flops [expr {$chain_count - 1}]] {
    lappend chains [serpentine $stripe]
}
lappend chains [serpentine [lindex [split_by_x $ring_flops 1] 0]]

# A synchronizer's first stage may go metastable, so no chain ends on one: it moves to the head
# of its chain, which starts near the same pins. A first stage is a flop whose data comes from the
# other clock domain or straight from a reset pin.
set domain_of {}
foreach name $core_flops { dict set domain_of $name clk }
foreach name $ring_flops { dict set domain_of $name ring_clk }

proc is_first_stage {name domain_of} {
    set own [dict get $domain_of $name]
    foreach start [get_fanin -to [get_pins $name/D] -startpoints_only -flat] {
        if {[get_property $start is_port]} {
            if {[get_full_name $start] in {rst_n ring_rst_n}} {
                return 1
            }
            continue
        }
        set source [get_full_name [get_cells -of_objects $start]]
        if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne $own} {
            return 1
        }
    }
    return 0
}

# The tie cell and buffers that held a scan output low, once the port has left their net
proc remove_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            return
        }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} {
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unloaded $input
    }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $reports/scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    for {set moved 0} {$moved < [llength $flops] && [is_first_stage [lindex $flops end] $domain_of]} {incr moved} {
        set flops [concat [lindex $flops end] [lrange $flops 0 end-1]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach name $flops {
        set flop [$block findInst $name]
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_unloaded $tie_net

    puts $report [format "chain %2d  %5d flops  %s ... %s" $chain [llength $flops] [lindex $flops 0] [lindex $flops end]]
    lset chains $chain $flops
}
close $report

# PORT BUFFERS AND DESIGN REPAIR
# Each port gets a buffer of its own, and scan_en its tree. The nets between the ports and their
# buffers are then left alone, since setup repair after the tree otherwise rebuilds logic onto
# a port net in place of its buffer.
estimate_parasitics -placement
with_test_controls_free {
    buffer_ports
    set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
    repair_design
}

# SETUP REPAIR BEFORE THE TREE
# repair_design sizes for slew and load alone. At 1 GHz that left the directory ways' write data,
# one net to eight SRAMs 138 um apart, on two INVx1 of 203 and 363 ps (placed slack -122 ps in
# the first trial). Sizing and buffering for setup here, with ideal clocks and without SLVT,
# which stays kept for the repair after the tree.
repair_timing -setup -setup_margin 0
report_design_area

# DETAILED PLACEMENT
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# CHECKS
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints}
if {[regexp {unconstrained endpoints} $setup_log]} {
    error "unconstrained endpoints after placement:\n$setup_log"
}

set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $unconnected] > 0} {
    error "unconnected supply pins: [lrange $unconnected 0 9]"
}

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.rpt
report_worst_slack -max > $reports/place_summary.rpt
report_tns >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
report_worst_slack -max
report_tns

write_db $build/place.odb
write_def $build/place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/place.v
