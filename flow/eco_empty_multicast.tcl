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

# EMPTY MULTICAST BY FUNCTION
# empty = ex_send_nodes & (ex_b == 0), the multicast whose mask is empty. A net's value comes from
# the cells' Liberty functions and the registers' QN, for the one vector where it must be 1, the
# 65 vectors one bit away and 64 random ones. A cone that reaches any other source is no decode of
# these registers. The sign-off's equivalence proves the result.
set sources {}
dict set sources [pin_net [find_inst {u_pipeline.u_execute.ex_send_nodes$_DFF_P_}] QN] 64
for {set bit 0} {$bit < 64} {incr bit} {
    dict set sources [pin_net [find_inst "u_pipeline.u_execute.ex_b\[$bit\]\$_DFF_P_"] QN] $bit
}
set vectors {}
set expected {}
set base_vector [lrepeat 65 0]
lset base_vector 64 1
lappend vectors $base_vector
lappend expected 1
for {set bit 0} {$bit < 65} {incr bit} {
    set vector $base_vector
    lset vector $bit [expr {1 - [lindex $vector $bit]}]
    lappend vectors $vector
    lappend expected 0
}
expr {srand(17)}
for {set index 0} {$index < 64} {incr index} {
    set vector {}
    for {set bit 0} {$bit < 65} {incr bit} {
        lappend vector [expr {rand() < 0.5}]
    }
    lappend vectors $vector
    lappend expected [expr {$vector eq $base_vector}]
}

set cone_values {}
set not_decode {}
proc cone_values {net} {
    if {[dict exists $::cone_values $net]} {
        return [dict get $::cone_values $net]
    }
    if {[dict exists $::not_decode $net]} {
        error "not a decode of the multicast registers"
    }
    if {[dict exists $::sources $net]} {
        set bit [dict get $::sources $net]
        set values [lmap vector $::vectors {expr {1 - [lindex $vector $bit]}}]
        dict set ::cone_values $net $values
        return $values
    }
    set inst [driver_of $net]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match TIE* $master] || [$inst isBlock]} {
        dict set ::not_decode $net 1
        error "not a decode of the multicast registers"
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [[$iterm getMTerm] getName]
        }
    }
    set function [get_property [lindex [get_lib_pins */$master/$output] 0] function]
    set inputs {}
    foreach pin [lsort -unique [regexp -all -inline {[A-Z][A-Z0-9]*} $function]] {
        if {[catch {cone_values [pin_net $inst $pin]} pin_values]} {
            dict set ::not_decode $net 1
            error $pin_values
        }
        dict set inputs $pin $pin_values
    }
    set expression [string map {* " && " + " || "} [regsub -all {([A-Z][A-Z0-9]*)} $function {$v(\1)}]]
    set values {}
    for {set index 0} {$index < [llength $::vectors]} {incr index} {
        dict for {pin pin_values} $inputs {
            set v($pin) [lindex $pin_values $index]
        }
        lappend values [expr $expression]
    }
    dict set ::cone_values $net $values
    return $values
}

# Searched among the nets up to eight cells behind the registers, in both polarities.
set complement [lmap value $expected {expr {1 - $value}}]
set empty_nets {}
set empty_n_nets {}
set frontier [dict keys $sources]
for {set depth 0} {$depth < 8} {incr depth} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [string match spare_* [$inst getName]] ||
                [string match SDFH* [[$inst getMaster] getName]] || [$inst isBlock]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set frontier [lsort -unique $next]
    foreach net $frontier {
        if {[catch {cone_values $net} values]} {
            continue
        }
        if {$values eq $expected} {
            lappend empty_nets $net
        } elseif {$values eq $complement} {
            lappend empty_n_nets $net
        }
    }
}
set empty_nets [lsort -unique $empty_nets]
set empty_n_nets [lsort -unique $empty_n_nets]
puts "ECO: slot write [$slot_write getName], [llength $empty_nets] nets of the empty multicast,\
    [llength $empty_n_nets] of its complement"
if {[llength $empty_n_nets] == 0} {
    error "ECO: no net gives the complement of the empty multicast"
}

# CLUSTER CHOICE
# The free cluster with the least summed distance to the enable drivers, the slot write net and
# the nearest net of the empty multicast's complement.
set anchors [lmap driver $drivers {centre $driver}]
set best_cluster ""
set best_cost 1e30
set costs {}
foreach cluster [lsort [dict keys $clusters]] {
    if {![cluster_free $cluster]} {
        continue
    }
    set point [cluster_centre $cluster]
    set cost [net_reach $slot_write $point]
    set reach 1e30
    foreach net $empty_n_nets {
        if {[wire_level $net] <= $top_level} {
            set reach [expr {min($reach, [net_reach $net $point])}]
        }
    }
    set cost [expr {$cost + $reach}]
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

set empty_n [low_tap $empty_n_nets $logic_point "the empty multicast's complement"]
if {[wire_level $slot_write] > $top_level} {
    error "ECO: [$slot_write getName] has wires above M4"
}
puts [format "ECO: tap %s, %.1f um from the cluster" [$empty_n getName] [microns [net_reach $empty_n $logic_point]]]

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

# ROUTING LAYERS
set_routing_layers -signal M2-M4 -clock $clock_layers
global_route -start_incremental

# REWIRING
#   write_n = NAND2(slot_write, ~empty)
#   write   = INVx4(write_n)            to each pin of the four enable drivers on slot_write
set cells [dict get $clusters $best_cluster]
set touched {}
set cut {}
set used [list [dict get $cells nand2_0] [dict get $cells invx4]]
set tie_net [$block findNet ${best_cluster}_tie_lo]
foreach inst $used {
    $inst setDoNotTouch 0
}
$tie_net setDoNotTouch 0
foreach inst $used {
    release $inst
}
$tie_net setDoNotTouch 1

set write_n [new_net u_front.u_outbound.g_queue_0.slot_write_n]
set write [new_net u_front.u_outbound.g_queue_0.slot_write]

wire [dict get $cells nand2_0] A $slot_write
wire [dict get $cells nand2_0] B $empty_n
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
report_worst_slack -max
report_worst_slack -min

# GDS
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/stream_gds.py $build/final.def $build/final.gds >@ stdout
