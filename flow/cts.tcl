source flow/setup.tcl

read_db $build/place.odb
read_sdc $sdc_file

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# SRAM CLOCK PINS OFF THE TREE
# The tree builder gives macros a tree of their own, which clocked the SRAMs well before the
# flops beside them. The SRAM clock pins are taken off their net here, and each SRAM is noted
# with the nearest flop that shared that net.
set sram_clock_pins {clk rclk wclk}
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    set pins {}
    set net "NULL"
    foreach pin $sram_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            lappend pins $pin
        }
    }
    if {$net eq "NULL"} {
        continue
    }
    set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
    set nearest ""
    set best 1e30
    foreach sink [$net getITerms] {
        set sink_inst [$sink getInst]
        if {![string match SDFH* [[$sink_inst getMaster] getName]]} {
            continue
        }
        set box [$sink_inst getBBox]
        set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
        if {$distance < $best} {
            set best $distance
            set nearest [$sink_inst getName]
        }
    }
    if {$nearest eq ""} {
        continue
    }
    lappend sram_clocks [list [$inst getName] $pins $nearest]
    foreach pin $pins {
        [$inst findITerm $pin] disconnect
    }
}

# CLOCK TREES
# LVT buffers on M4 to M7.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L {*}$cts_options

# SRAMS ON THE REGISTER TREE
# An SRAM clock pin loads 25 fF, and the pins lie at the far top corner of each macro, so every
# SRAM gets a buffer of its own in place of a leaf buffer: it hangs on the net that feeds the
# nearest flop's leaf buffer, and the SRAM is clocked like the flops around it.
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
foreach entry $sram_clocks {
    lassign $entry name pins neighbour
    set leaf [[[$block findInst $neighbour] findITerm CLK] getNet]
    set feed $leaf
    set location [[$block findInst $neighbour] getLocation]
    foreach iterm [$leaf getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
            set feed [[$driver findITerm A] getNet]
            set location [$driver getLocation]
        }
    }
    set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        [[$block findInst $name] findITerm $pin] connect $net
    }
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    incr index
}
global_connect
detailed_placement
puts "SRAMs on the register tree: $index"

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt

# TIMING REPAIR
# Setup repair may take SLVT cells, hold repair may not. Freeing SLVT frees its fractional
# drives too, so those are barred again at once.
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin 10
set_dont_use $slvt_cells
repair_timing -hold -hold_margin 5

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# SLVT SHARE
set cells [get_cells -filter "is_hierarchical == false" *]
set slvt_instances [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL" *]
set slvt_share [expr {100.0 * [llength $slvt_instances] / [llength $cells]}]
puts [format "SLVT share: %d of %d cells, %.1f%%" [llength $slvt_instances] [llength $cells] $slvt_share]
if {$slvt_share > 25.0} {
    error [format "SLVT share %.1f%% is over 25%%" $slvt_share]
}

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/cts_hold.rpt
report_worst_slack -max > $reports/cts_summary.rpt
report_tns >> $reports/cts_summary.rpt
report_worst_slack -min >> $reports/cts_summary.rpt
report_design_area >> $reports/cts_summary.rpt
report_worst_slack -max
report_tns
report_worst_slack -min

write_db $build/cts.odb
write_def $build/cts.def
