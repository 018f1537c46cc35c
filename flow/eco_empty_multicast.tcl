source flow/eco_common.tcl

# SLOT GATES
# The request channel's four slot registers are clocked by gates whose enables share one net, the
# request SEND with room (mine & send_ready). It is the one net that all four enable drivers read.
set gates {}
set drivers {}
for {set slot 0} {$slot < 4} {incr slot} {
    set gate [find_inst "u_front.u_outbound.g_queue\[0\].g_slot\[$slot\].u_gate.u_icg"]
    expect_master $gate ICG* "slot $slot's clock gate"
    lappend gates $gate
    lappend drivers [driver_of [pin_net $gate ENA]]
}
proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
    }
    return $nets
}
set shared [input_nets [lindex $drivers 0]]
foreach driver [lrange $drivers 1 end] {
    set inputs [input_nets $driver]
    foreach name [dict keys $shared] {
        if {![dict exists $inputs $name]} {
            dict unset shared $name
        }
    }
}
if {[dict size $shared] != 1} {
    error "ECO: the slot gates' enable drivers share [dict size $shared] nets, not one"
}
set slot_write [lindex [dict values $shared] 0]
expect_master [driver_of $slot_write] AND* "the request SEND with room"

# BUSY REQUEST QUEUE
# A multicast under way or a full request queue (count 4, the only count with bit 2 set) blocks
# every request slot write. Both are registers, whose QN give their complements; the signals
# themselves are taken from the inverters behind them.
proc complement_nets {net} {
    set nets {}
    set frontier [list [list $net 0]]
    while {[llength $frontier] > 0} {
        set next {}
        foreach entry $frontier {
            lassign $entry net inverted
            if {$inverted} {
                lappend nets $net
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
    return $nets
}
set active_nets [complement_nets [pin_net [find_inst {u_front.u_outbound.multicast_active_q$_DFF_P_}] QN]]
set full_nets [complement_nets [pin_net [find_inst {u_front.u_outbound.count_q[0][2]$_DFF_P_}] QN]]
puts "ECO: slot write [$slot_write getName], [llength $active_nets] nets of multicast_active_q,\
    [llength $full_nets] of count_q\[0\]\[2\]"

# CLUSTER CHOICE
# The free cluster with the least summed distance to the enable drivers and to the nearest net of
# each signal whose wires stay on M1 to M4.
set anchors [lmap driver $drivers {centre $driver}]
set signals [list [list $slot_write] $active_nets $full_nets]
proc signal_reach {nets point} {
    set reach 1e30
    foreach net $nets {
        if {[wire_level $net] <= $::top_level} {
            set reach [expr {min($reach, [net_reach $net $point])}]
        }
    }
    return $reach
}
set best_cluster ""
set best_cost 1e30
set costs {}
foreach cluster [lsort [dict keys $clusters]] {
    if {![cluster_free $cluster]} {
        continue
    }
    set point [cluster_centre $cluster]
    set cost 0
    foreach nets $signals {
        set cost [expr {$cost + [signal_reach $nets $point]}]
    }
    foreach anchor $anchors {
        set cost [expr {$cost + [distance $anchor $point]}]
    }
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
set out [open $reports/eco_clusters.rpt w]
foreach entry [lsort -real -index 1 $costs] {
    puts $out [format "%s %8.1f um" [lindex $entry 0] [microns [lindex $entry 1]]]
}
close $out
puts [format "ECO: logic in %s at (%.1f, %.1f), summed reach %.1f um" \
    $best_cluster {*}[lmap value $logic_point {microns $value}] [microns $best_cost]]

if {[wire_level $slot_write] > $top_level} {
    error "ECO: [$slot_write getName] has wires above M4"
}
set active_tap [low_tap $active_nets $logic_point "multicast_active_q"]
set full_tap [low_tap $full_nets $logic_point "count_q\[0\]\[2\]"]
foreach net [list $active_tap $full_tap] {
    puts [format "ECO: tap %s, %.1f um from the cluster" [$net getName] [microns [net_reach $net $logic_point]]]
}

# TIMING BEFORE
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
read_spef -corner ss $build/eco_before.spef
read_spef -corner ff $build/eco_before.spef
report_worst_slack -max > $reports/eco_before.rpt
report_worst_slack -min >> $reports/eco_before.rpt
report_tns >> $reports/eco_before.rpt
foreach gate $gates {
    report_checks -to [get_pins [$gate getName]/ENA] -path_delay max -corner ss >> $reports/eco_before.rpt
    report_checks -to [get_pins [$gate getName]/ENA] -path_delay min -corner ff >> $reports/eco_before.rpt
}
foreach net [list $active_tap $full_tap] {
    report_checks -through [get_nets [$net getName]] -path_delay max -corner ss >> $reports/eco_before.rpt
}

# ROUTING LAYERS
set_routing_layers -signal M2-M4 -clock $clock_layers
global_route -start_incremental

# REWIRING
#   idle         = NOR2(multicast_active_q, count_q[0][2])   no multicast under way, queue not full
#   slot_write_n = NAND2(slot_write, idle)
#   slot_write'  = INVx4(slot_write_n)        to each pin of the four enable drivers on slot_write
set cells [dict get $clusters $best_cluster]
set touched {}
set cut {}
set used [list [dict get $cells nor2_0] [dict get $cells nand2_0] [dict get $cells invx4]]
set tie_net [$block findNet ${best_cluster}_tie_lo]
foreach inst $used {
    $inst setDoNotTouch 0
}
$tie_net setDoNotTouch 0
foreach inst $used {
    release $inst
}
$tie_net setDoNotTouch 1

set idle [new_net u_front.u_outbound.g_queue_0.request_idle]
set write_n [new_net u_front.u_outbound.g_queue_0.slot_write_n]
set write [new_net u_front.u_outbound.g_queue_0.slot_write]

wire [dict get $cells nor2_0] A $active_tap
wire [dict get $cells nor2_0] B $full_tap
wire [dict get $cells nor2_0] Y $idle
wire [dict get $cells nand2_0] A $slot_write
wire [dict get $cells nand2_0] B $idle
wire [dict get $cells nand2_0] Y $write_n
wire [dict get $cells invx4] A $write_n
wire [dict get $cells invx4] Y $write

set moved 0
foreach driver $drivers {
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $slot_write} {
            wire $driver [[$iterm getMTerm] getName] $write
            incr moved
        }
    }
}
puts "ECO: $moved enable pins moved to [$write getName]"

# The list of taken spares carries the earlier ECOs' cells, which stay taken.
set out [open $reports/eco_cells.rpt w]
set in [open $base/reports/eco_cells.rpt]
puts -nonewline $out [read $in]
close $in
foreach inst $used {
    puts $out [format "%-22s %-20s (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
        {*}[lmap value [centre $inst] {microns $value}]]
}
close $out

# No flop is added, so the scan report is the start's. It is written anew rather than copied,
# since a copy keeps the old date and make would then take the ECO for out of date.
set in [open $base/reports/scan_chains.rpt]
set out [open $reports/scan_chains.rpt w]
puts -nonewline $out [read $in]
close $in
close $out

source flow/eco_finish.tcl
foreach gate $gates {
    report_checks -to [get_pins [$gate getName]/ENA] -path_delay max -corner ss -format full_clock_expanded \
        >> $reports/eco_after.rpt
    report_checks -to [get_pins [$gate getName]/ENA] -path_delay min -corner ff -format full_clock_expanded \
        >> $reports/eco_after.rpt
}
foreach net [list $active_tap $full_tap] {
    report_checks -through [get_nets [$net getName]] -path_delay max -corner ss >> $reports/eco_after.rpt
}
report_worst_slack -max
report_worst_slack -min

# GDS
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/stream_gds.py $build/final.def $build/final.gds >@ stdout
