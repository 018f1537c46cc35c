source flow/setup.tcl

# The final database by default; HE_CHECK_DB names another, such as a release without gated SRAM
# clocks, on which the run must fail.
set database $build/final.odb
if {[info exists ::env(HE_CHECK_DB)]} {
    set database $::env(HE_CHECK_DB)
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef -corner ss [file rootname $database].spef
read_spef -corner ff [file rootname $database].spef

# GATE ENABLES
# The enable of each SRAM clock gate against the gate's clock: setup at SS, hold at FF, with the
# flow's extraction. Every SRAM clock pin must have its gate, and every enable a timed path.
set gates [sram_clock_gates]
if {[llength $gates] != 34} {
    error "[llength $gates] SRAM clock gates found, 34 expected"
}
set rows {}
foreach entry $gates {
    lassign $entry macro pin gate
    set enable [get_pins [$gate getName]/ENA]
    set setup [find_timing_paths -to $enable -path_delay max -scenes ss]
    set hold [find_timing_paths -to $enable -path_delay min -scenes ff]
    if {[llength $setup] == 0 || [llength $hold] == 0} {
        error "no timed path to [$gate getName]/ENA"
    }
    set start [get_full_name [get_property $setup startpoint]]
    lappend rows [list [expr {[get_property $setup slack]}] [expr {[get_property $hold slack]}] \
        [string map {\\ {}} [$macro getName]]/$pin $start]
}
set rows [lsort -real -index 0 $rows]

set report [open $reports/gate_enables.rpt w]
puts $report "SRAM clock gate enables in $database, setup at SS and hold at FF (ps)"
puts $report [format "%-66s %8s %8s  %s" "macro pin" setup hold "setup startpoint"]
foreach row $rows {
    lassign $row setup hold name start
    puts $report [format "%-66s %8.1f %8.1f  %s" $name $setup $hold $start]
}
set worst_setup [lindex $rows 0 0]
set worst_hold [lindex [lsort -real -index 1 $rows] 0 1]
puts $report [format "worst setup %.1f ps, worst hold %.1f ps, %d gates" $worst_setup $worst_hold [llength $rows]]
close $report
puts [format "gate enables: worst setup %.1f ps at SS, worst hold %.1f ps at FF, %d gates" \
    $worst_setup $worst_hold [llength $rows]]
if {$worst_setup < 0 || $worst_hold < 0} {
    error "a gate enable fails its timing"
}
