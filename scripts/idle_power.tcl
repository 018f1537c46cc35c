source flow/setup.tcl

# TYPICAL LIBRARIES
# The setup reads the slow and fast libraries alone. With HE_CORNER=tt it defines the one corner
# and reads none for it, so the typical libraries are read here: power is reported at TT, and
# TT is the macros' only view.
if {$corners ne "tt"} {
    error "the idle power run needs HE_CORNER=tt, not '$corners'"
}
foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty -corner tt $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_$release
    }
}
foreach master $sram_masters {
    read_liberty -corner tt $lib_dir/$master.lib
}

# DATABASE AND PARASITICS
set database $build/final.odb
set parasitics $build/final.spef
foreach file [list $database $parasitics] {
    if {![file exists $file]} {
        error "$file is missing"
    }
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef -corner tt $parasitics

# CELLS BY GROUP
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set registers {}
foreach cell [all_registers -cells] {
    if {[get_property $cell ref_name] ni $sram_masters} {
        lappend registers $cell
    }
}
set sram_clock_pins [get_pins -of_objects $macros -filter "is_clock == 1"]
set register_clock_pins [get_pins -of_objects $registers -filter "is_clock == 1"]
if {[llength $macros] == 0 || [llength $gates] == 0 || [llength $registers] == 0 || [llength $sram_clock_pins] == 0} {
    error "[llength $macros] macros, [llength $gates] clock gates, [llength $registers] registers and\
        [llength $sram_clock_pins] SRAM clock pins found"
}

# Clock network: every cell that drives a net of the clock tree as the timer traces it, the
# clock gates and the branches behind them included.
set group_of [dict create]
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    if {[get_property $cell ref_name] in $sram_masters} {
        dict set group_of $name macros
        continue
    }
    dict set group_of $name other
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            dict set group_of $name clock
            break
        }
    }
}
foreach cell $registers {
    set name [get_full_name $cell]
    if {[dict get $group_of $name] eq "other"} {
        dict set group_of $name registers
    }
}

# IDLE ACTIVITY
# The clocks toggle twice a period on every pin that the timer puts in their network. Other
# inputs, register and SRAM outputs, and every gate's enable are held, and the timer propagates
# that through the logic and the gates. No -global setting is made: it takes precedence over
# the pin settings and stops the propagation through the gates, and every gated clock net
# then showed the full clock activity.
set_power_activity -input -activity 0 -duty 0.5
set_power_activity -input_ports [get_ports rst_n] -activity 0 -duty 1
set_power_activity -input_ports [get_ports {scan_en test_mode}] -activity 0 -duty 0
set_power_activity -pins [get_pins -of_objects $registers -filter "direction == output"] -activity 0 -duty 0.5
set_power_activity -pins [get_pins -of_objects $macros -filter "direction == output"] -activity 0 -duty 0.5
set_power_activity -pins [get_pins -of_objects $gates -filter "name == ENA || name == SE"] -activity 0 -duty 0

set report [open $reports/idle_power.rpt w]
puts $report "Idle power at TT on $database with $parasitics"
puts $report ""
puts $report "Stated activity of the idle engine (after reset and microcode load, no request):"
puts $report "  clk at 1 GHz and ring_clk at 100 MHz, up to each clock gate's clock pin and at every ungated register clock pin"
puts $report "  every other input static, rst_n high, scan_en and test_mode low"
puts $report "  every register and SRAM output static at duty 0.5, and so every data net"
puts $report "  ENA and SE low at all [llength $gates] clock gates, so that every gated clock is still"
puts $report "SRAM clock ceiling: the same, with the SRAM clock gates' ENA held high"
puts $report ""

# ACTIVITY CHECKS
proc density {pin} {
    lassign [get_property $pin activity] density duty origin
    if {![string is double -strict $density] || ![string is double -strict $duty]} {
        error "unparsed activity of [get_full_name $pin]: [get_property $pin activity]"
    }
    return $density
}

proc show_activity {pins} {
    foreach pin $pins {
        lassign [get_property $pin activity] density duty origin
        set line [format "  %-72s %7.3f /ns  duty %.3f  %s" [string map {\\ {}} [get_full_name $pin]] \
            [expr {[density $pin] * 1e-9}] $duty $origin]
        puts $::report $line
        puts $line
    }
}

set failures {}
foreach {clock frequency} {clk 1e9 ring_clk 1e8} {
    set toggles [density [get_ports $clock]]
    if {abs($toggles - 2 * $frequency) > 1e-6 * $frequency} {
        lappend failures "$clock toggles [format %.4g $toggles] times a second, not [format %.4g [expr {2 * $frequency}]]"
    }
}

puts $report "Activity of the clock ports, of three gates in the logic, three SRAM gates and six SRAM clock pins:"
set logic_gates {}
set sram_gates {}
foreach gate $gates {
    set clock_out [get_pins -of_objects $gate -filter "name == GCLK"]
    set driven [get_pins -quiet -of_objects [get_nets -of_objects $clock_out] -filter "direction == input"]
    if {[llength [get_cells -quiet -of_objects $driven -filter "ref_name =~ fake*"]] > 0 ||
        [string match sram_clock_driver_* [get_name [get_cells -of_objects [lindex $driven 0]]]]} {
        lappend sram_gates $gate
    } else {
        lappend logic_gates $gate
    }
}
show_activity [get_ports {clk ring_clk}]
foreach gate [concat [lrange $logic_gates 0 2] [lrange $sram_gates 0 2]] {
    show_activity [get_pins -of_objects $gate -filter "name == CLK || name == ENA || name == GCLK"]
}
show_activity [lrange $sram_clock_pins 0 5]

set toggling_gates 0
foreach gate $gates {
    if {[density [get_pins -of_objects $gate -filter "name == GCLK"]] > 0} {
        incr toggling_gates
    }
}
if {$toggling_gates > 0} {
    lappend failures "$toggling_gates gated clocks toggle"
}

set toggling_srams {}
foreach pin $sram_clock_pins {
    if {[density $pin] > 0} {
        lappend toggling_srams [string map {\\ {}} [get_full_name $pin]]
    }
}
if {[llength $toggling_srams] > 0} {
    lappend failures "[llength $toggling_srams] of [llength $sram_clock_pins] SRAM clock pins toggle, such as [lindex $toggling_srams 0]"
}

set toggling_registers 0
foreach pin $register_clock_pins {
    if {[density $pin] > 0} {
        incr toggling_registers
    }
}

# Data nets: every pin outside the timer's clock network must be still.
set toggling_data {}
foreach pin [get_pins -hierarchical *] {
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "clock" && [density $pin] > 0} {
        lappend toggling_data [string map {\\ {}} [get_full_name $pin]]
    }
}
if {[llength $toggling_data] > 0} {
    lappend failures "[llength $toggling_data] data pins toggle, such as [lindex $toggling_data 0]"
}

set summary [format "Toggling: %d of %d gated clocks (%d gates in the logic, %d on SRAM clock pins),\
    %d of %d SRAM clock pins, %d of %d register clock pins, %d data pins" $toggling_gates [llength $gates] \
    [llength $logic_gates] [llength $sram_gates] [llength $toggling_srams] [llength $sram_clock_pins] \
    $toggling_registers [llength $register_clock_pins] [llength $toggling_data]]
puts $report $summary
puts $report ""
puts $summary
foreach failure $failures {
    puts "idle activity: $failure"
}

# POWER BY GROUP
# The groups are summed from each cell's power, and their sum must match the timer's own total.
proc group_power {title} {
    global report group_of
    set scene [lindex [sta::scenes] 0]
    set sums [dict create]
    foreach group {macros clock registers other} {
        dict set sums $group {0 0 0 0 0}
    }
    foreach cell [get_cells -hierarchical *] {
        set power [sta::instance_power $cell $scene]
        if {[llength $power] != 4} {
            error "unparsed power of [get_full_name $cell]: $power"
        }
        set group [dict get $group_of [get_full_name $cell]]
        set sum [dict get $sums $group]
        set sum [list [expr {[lindex $sum 0] + 1}] {*}[lmap old [lrange $sum 1 end] new $power {expr {$old + $new}}]]
        dict set sums $group $sum
    }

    with_output_to_variable text {report_power -corner tt -digits 6}
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total] ||
        ![string is double -strict $total]} {
        error "unparsed total in the power report:\n$text"
    }
    set cells 0
    set parts {0 0 0 0}
    dict for {group sum} $sums {
        incr cells [lindex $sum 0]
        set parts [lmap old $parts new [lrange $sum 1 end] {expr {$old + $new}}]
    }
    if {abs([lindex $parts 3] - $total) > 1e-4 * $total + 1e-9} {
        error "$title: groups sum to [lindex $parts 3] W, the power report gives $total W"
    }

    puts $report $title
    puts $report [format "  %-44s %7s %9s %9s %9s %9s" group cells internal switching leakage "total mW"]
    foreach {group label} {macros "SRAM macros" clock "clock network, gates and tree buffers" registers registers other "other logic, fill and taps"} {
        lassign [dict get $sums $group] count group_internal group_switching group_leakage group_total
        puts $report [format "  %-44s %7d %9.3f %9.3f %9.3f %9.3f" $label $count [expr {$group_internal * 1e3}] \
            [expr {$group_switching * 1e3}] [expr {$group_leakage * 1e3}] [expr {$group_total * 1e3}]]
    }
    puts $report [format "  %-44s %7d %9.3f %9.3f %9.3f %9.3f" total $cells [expr {$internal * 1e3}] \
        [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
    puts $report ""
    set line [format "%s: %.3f mW (internal %.3f, switching %.3f, leakage %.3f mW)" $title \
        [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
    puts $line
    return $line
}

set idle_line [group_power "idle power, stated activity"]
if {[llength $failures] > 0} {
    puts $report "FAIL idle activity:"
    foreach failure $failures {
        puts $report "  $failure"
    }
    close $report
    error "the idle activity does not hold"
}

# SRAM CLOCK CEILING
# All 34 SRAM gates open at once, the rest idle: the most that the SRAM clocks can add.
set sram_gate_enables {}
foreach entry [sram_clock_gates] {
    lappend sram_gate_enables [get_pins [[lindex $entry 2] getName]/ENA]
}
set_power_activity -pins $sram_gate_enables -activity 0 -duty 1
set still_srams 0
foreach pin $sram_clock_pins {
    if {abs([density $pin] - 2e9) > 1e3} {
        incr still_srams
    }
}
if {$still_srams > 0} {
    close $report
    error "$still_srams SRAM clock pins do not toggle at 1 GHz with their gates open"
}
set ceiling_line [group_power "SRAM clock ceiling, all [llength $sram_clock_pins] SRAM clocks toggling"]

puts $report $idle_line
puts $report $ceiling_line
close $report
