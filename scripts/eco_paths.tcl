# Setup at SS and hold at FF on sign-off's own parasitics of a level: the worst of the block,
# the worst path through the driver of each existing net that the ECO rewired (HE_ECO_REPORTS
# names the ECO's reports, so that the start database gives the figures before), and, where
# the level is the ECO, the worst path through each cell that it took. A report of figures for
# the run records; the sign-off command judges the slack. The run fails when the sign-off's
# parasitics or the ECO's lists are missing, or when a cell of the list is not in the database.

source flow/setup.tcl

read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set parasitics $::env(HE_PARASITICS)
foreach {corner file} {ss SS.spef ff FF.spef} {
    if {![file exists $parasitics/$file]} {
        error "no sign-off parasitics $parasitics/$file"
    }
    read_spef -corner $corner $parasitics/$file
}

set out [open $reports/eco_paths.rpt w]
puts $out "parasitics: $parasitics"

# WORST OF THE BLOCK
foreach {corner delay} {ss max ff min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
    puts $out [format "block %s %s: %.1f ps, %s to %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

# THROUGH THE NETS THAT THE ECO REWIRED
set eco_reports $::env(HE_ECO_REPORTS)
if {![file exists $eco_reports/eco_nets.rpt]} {
    error "no list of the ECO's nets in $eco_reports"
}
set block [ord::get_db_block]
set file [open $eco_reports/eco_nets.rpt]
foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [string match spare_* $name]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {$driver eq "" || [string match spare_* $driver]} {
        continue
    }
    foreach {corner delay} {ss max ff min} {
        set path [lindex [find_timing_paths -through [get_pins $driver] -path_delay $delay -corner $corner \
            -sort_by_slack] 0]
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        if {$path eq ""} {
            puts $out [format "net %-16s %s %-5s no constrained path" $name $corner $check]
            continue
        }
        puts $out [format "net %-16s %s %-5s %8.1f ps  %s to %s" $name $corner $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $file

# THROUGH THE ECO'S CELLS
set list $reports/eco_cells.rpt
if {[file exists $list]} {
    set file [open $list]
    foreach line [split [read $file] \n] {
        if {[llength $line] == 0} {
            continue
        }
        set name [lindex $line 0]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "ECO cell $name is not in the database"
        }
        set master [regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] {}]
        if {[string match SDFH* $master]} {
            set points [list "from QN" -through $name/QN "into D" -to $name/D "into SI" -to $name/SI]
        } else {
            set points [list "through Y" -through $name/Y]
        }
        foreach {corner delay} {ss max ff min} {
            foreach {kind option pin} $points {
                set path [lindex [find_timing_paths $option [get_pins $pin] -path_delay $delay -corner $corner \
                    -sort_by_slack] 0]
                set check [expr {$delay eq "max" ? "setup" : "hold"}]
                if {$path eq ""} {
                    puts $out [format "%-18s %-8s %s %-5s %-9s no constrained path" $name $master $corner $check $kind]
                    continue
                }
                puts $out [format "%-18s %-8s %s %-5s %-9s %8.1f ps  %s to %s" $name $master $corner $check $kind \
                    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
            }
        }
    }
    close $file
}
close $out
puts "wrote $reports/eco_paths.rpt"
