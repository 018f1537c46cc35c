# A report of figures for the timing plan, not a check of the sign-off: setup at SS and hold at
# FF of one mode (HE_MODE) on a placed or routed database (HE_CHECK_DB), by path class and unit.

source flow/setup.tcl

set database [expr {[info exists ::env(HE_CHECK_DB)] ? $::env(HE_CHECK_DB) : "$build/final.odb"}]
if {![file exists $database]} {
    error "no database $database"
}
read_db $database
set ::clock_tree_built 1

# A routed database is extracted; a placed one has its wires estimated from placement, with the
# clocks ideal until the tree is built.
set routed [expr {[llength [lsearch -all -inline -not [lmap net [[ord::get_db_block] getNets] {$net getWire}] NULL]] > 0}]
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $build/retime.spef
    write_spef $spef
    read_spef -corner ss $spef
    read_spef -corner ff $spef
    file delete $spef
} else {
    set ::clock_tree_built 0
}

# Class of a pin: a port, a macro pin, a clock gate's enable or a register.
proc pin_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match fake* $cell]} {
        return macro
    }
    if {[string match ICG* $cell]} {
        return gate
    }
    return register
}

# Unit of a pin: the first two levels of its instance's name.
proc unit_of {pin} {
    if {[get_property $pin is_port]} {
        return "ports [regsub {\[.*$} [get_full_name $pin] {}]"
    }
    set name [get_full_name [get_property $pin instance]]
    set parts [split $name .]
    return [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
}

set mode $::env(HE_MODE)
read_sdc constraints/$mode.sdc
if {$routed} {
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}
set out [open $reports/retime_$mode.rpt w]
puts $out "database: $database ([expr {$routed ? {routed, extracted} : {placed, wires estimated, ideal clocks}}])"
puts $out "constraints: constraints/$mode.sdc, corner ss, setup"
set paths [find_timing_paths -path_delay max -corner ss -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
set worst 0.0
set total 0.0
set classes [dict create]
set units [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    set worst [expr {min($worst, $slack)}]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set class "[pin_kind $start] to [pin_kind $end]"
    set unit "[unit_of $start] -> [unit_of $end]"
    foreach {table key} [list classes $class units $unit] {
        if {![dict exists [set $table] $key]} {
            dict set $table $key [list 0 $slack [get_full_name $start] [get_full_name $end]]
        }
        dict set $table $key [lreplace [dict get [set $table] $key] 0 0 [expr {[lindex [dict get [set $table] $key] 0] + 1}]]
    }
}
puts $out [format "failing endpoints %d, worst %.1f ps, total %.1f ps" [llength $paths] $worst $total]
foreach {title table} {"by path class" classes "by unit, start -> end" units} {
    puts $out "\n$title: endpoints, worst slack (ps), worst start, worst end"
    set rows {}
    dict for {key value} [set $table] {
        lappend rows [list $key {*}$value]
    }
    foreach row [lsort -real -index 2 $rows] {
        lassign $row key count slack start end
        puts $out [format "  %-60s %6d %8.1f  %s  %s" $key $count $slack $start $end]
    }
}
# Hold at FF, counted alone.
set hold_paths [find_timing_paths -path_delay min -corner ff -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
set hold_worst [expr {[llength $hold_paths] ? [get_property [lindex $hold_paths 0] slack] : 0.0}]
puts $out [format "\nhold at ff: failing endpoints %d, worst %.1f ps" [llength $hold_paths] $hold_worst]

# The worst path of each pair of units, in full.
puts $out "\nworst path of each pair of units"
close $out
dict for {key value} $units {
    set end [lindex $value 3]
    set pin [get_pins -quiet $end]
    if {[llength $pin] == 0} {
        set pin [get_ports $end]
    }
    report_checks -path_delay max -corner ss -to $pin -fields {fanout cap slew} -digits 1 >> $reports/retime_$mode.rpt
}
puts "retime $mode: [llength $paths] failing endpoints, worst [format %.1f $worst] ps, total [format %.1f $total] ps;\
 hold at ff [llength $hold_paths] failing, worst [format %.1f $hold_worst] ps"
