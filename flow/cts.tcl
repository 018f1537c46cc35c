source flow/setup.tcl

read_db $build/place.odb
read_sdc $sdc_file

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# SRAM CLOCK GATES OFF THE TREE
# The tree builder gives a gate's branch a tree of its own, which clocked the SRAMs well before
# the flops beside them. The clock pins of the SRAM gates are taken off their net here and hung
# on the register tree once it is built.
set sram_clocks {}
foreach entry [sram_clock_gates] {
    lassign $entry macro pin gate
    [$gate findITerm CLK] disconnect
    lappend sram_clocks [list [$macro getName] $pin [$gate getName]]
}

# CLOCK TREES
# LVT buffers on M4 to M7.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L {*}$cts_options

# FREE TREE
# Buffers that the clock reaches from its pin without passing a gate, and the leaf buffers among
# them, which drive register clock pins.
set clock_masters [concat $clock_buffers BUFx16f_ASAP7_75t_L]
set leaf_buffers {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [[$inst getMaster] getName] ni $clock_masters} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            lappend next $output
            foreach load [$output getITerms] {
                if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                    lappend leaf_buffers $inst
                    break
                }
            }
        }
    }
    set nets $next
}

# The net one level above a tree net, or NULL at the clock pin
proc parent_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm A] getNet]
        }
    }
    return NULL
}

# Midway between early and late arrival of the rising clock edge
proc clock_arrival_at {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

set ::clock_tree_built 1
estimate_parasitics -placement

# INPUT REGISTERS AHEAD OF THE MEAN
# An input's hold counts from the reference register's early arrival, with no common path to
# credit, so a register that takes an input straight from its pin needs about 40 ps at FF (the
# derates, the 8 ps uncertainty, its hold time and the 5 ps margin) against some 20 ps of port
# buffer and wire: two hold buffers a bit. A clock gate whose registers all take inputs is hung
# one level higher, so that they are clocked ahead of the mean, inside the port skew limit. A
# gate whose registers launch into other registers with less than 40 ps of hold slack at FF
# stays, since those paths would need the buffers instead (the crossbar's input register loads
# the FIFO entries straight).
set input_flops {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port] || [lindex [split [get_full_name $end] /] end] ne "D"} {
        continue
    }
    dict set input_flops [get_full_name [get_cells -of_objects $end]] 1
}
set input_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set flops {}
    set inputs 0
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                continue
            } elseif {[[$load getMaster] getName] in $clock_masters} {
                lappend nets [[$load findITerm Y] getNet]
            } elseif {[string match SDFH* [[$load getMaster] getName]]} {
                set name [string map {\\ {}} [$load getName]]
                lappend flops $name
                if {[dict exists $input_flops $name]} {
                    incr inputs
                }
            }
        }
    }
    if {[llength $flops] == 0 || $inputs < [llength $flops]} {
        continue
    }
    set tight 0
    set outputs [get_pins -of_objects [get_cells $flops] -filter "direction == output"]
    foreach path [find_timing_paths -from $outputs -path_delay min -scenes ff -slack_max 40 -group_path_count 1000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        if {![get_property $end is_port] && [lindex [split [get_full_name $end] /] end] eq "D"} {
            incr tight
        }
    }
    set clock_pin [$inst findITerm CLK]
    set parent [parent_net [$clock_pin getNet]]
    puts [format "Input register gate %s: %d registers, %d register loads under 40 ps of hold slack" [$inst getName] [llength $flops] $tight]
    if {$tight == 0 && $parent ne "NULL"} {
        $clock_pin disconnect
        $clock_pin connect $parent
        lappend input_gates [$inst getName]
    }
}

# SRAMS ON THE REGISTER TREE
# An SRAM clock pin loads 25 fF at the top corner of its macro, 84 um from the nearest row in
# the north row, and the macros need 50 ps of hold on every input. Each SRAM clock pin gets its
# gate and a driver in the row nearest the pin, and the gate is fed by a buffer beside a tree
# buffer on that buffer's input net. The feed starts beside the leaf buffer nearest the pin and
# climbs the tree, at most three levels, until the pin is no later than the registers' mean
# arrival at FF, where hold is decided. Pins that meet at one tree buffer share its feed, so no
# tree net takes more than one input more.
# The estimate gives the driver's wire over a north-row macro twice its routed delay (64 against
# 30 ps at FF on directory way 0), so half of that wire's estimate is taken off the arrival.
# Aimed at the estimate alone, the north row came 90 ps early at SS.
set sram_driver [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set sram_feed_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set sram_feeds {}
set macro_leaf {}
set index 0
foreach entry $sram_clocks {
    lassign $entry name pin gate_name
    set macro [$block findInst $name]
    set gate [$block findInst $gate_name]
    set pin_box [[$macro findITerm $pin] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set box [$macro getBBox]
    set below [expr {[$box yMin] - 2 * $micron}]
    set above [expr {[$box yMax] + 2 * $micron}]
    if {$above < [$core yMax] && ($below < [$core yMin] || $above - $pin_y < $pin_y - $below)} {
        set spot [list $pin_x $above]
    } else {
        set spot [list $pin_x $below]
    }

    # The read and write clocks of a register file climb together from one leaf, so that both
    # pins see one edge, as on the single driver of 2.0.
    if {[dict exists $macro_leaf $name]} {
        set nearest [dict get $macro_leaf $name]
    } else {
        set nearest ""
        set best 1e30
        foreach leaf $leaf_buffers {
            lassign [$leaf getLocation] x y
            set distance [expr {abs($x - [lindex $spot 0]) + abs($y - [lindex $spot 1])}]
            if {$distance < $best} {
                set best $distance
                set nearest $leaf
            }
        }
        dict set macro_leaf $name $nearest
    }

    set driver [odb::dbInst_create $block $sram_driver sram_clock_driver_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    set gated [[$macro findITerm $pin] getNet]
    [$macro findITerm $pin] disconnect
    [$driver findITerm A] connect $gated
    [$driver findITerm Y] connect $net
    [$macro findITerm $pin] connect $net
    $driver setLocation {*}$spot
    $driver setPlacementStatus PLACED
    $gate setLocation {*}$spot
    $gate setPlacementStatus PLACED
    dict set sram_feeds $index [list $name $pin [list $nearest] {} $gate_name]
    incr index
}

# The tree buffer that drives the input net of a tree buffer, or NULL at the clock pin
proc tree_driver {inst} {
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Feed an SRAM clock gate from the feed buffer beside a tree buffer, made when first needed.
# The feed net is named apart from its buffer, since a Verilog module has one name space for
# nets and instances and the netlist readers of sign-off refuse a clash.
set feed_buffers {}
proc hang_sram_gate {index beside} {
    global feed_buffers sram_feed_master
    set block [ord::get_db_block]
    set key [$beside getName]
    if {![dict exists $feed_buffers $key]} {
        set count [dict size $feed_buffers]
        set buffer [odb::dbInst_create $block $sram_feed_master sram_clock_feed_$count]
        set net [odb::dbNet_create $block sram_feed_clock_$count]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$beside findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[$beside getLocation]
        $buffer setPlacementStatus PLACED
        dict set feed_buffers $key $buffer
    }
    set input [[$block findInst [lindex [dict get $::sram_feeds $index] 4]] findITerm CLK]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect [[[dict get $feed_buffers $key] findITerm Y] getNet]
}

dict for {index entry} $sram_feeds {
    hang_sram_gate $index [lindex $entry 2 0]
}
global_connect
detailed_placement

# The mean is the one that the port budgets count from.
set mean [mean_clock_arrival clk ff]
set sram_levels 3
for {set round 0} {$round <= $sram_levels} {incr round} {
    estimate_parasitics -placement
    set latest {}
    dict for {index entry} $sram_feeds {
        lassign $entry name pin besides offsets gate_name
        if {[llength $offsets] == [llength $besides]} {
            continue
        }
        set arrival [clock_arrival_at [get_pins $name/$pin] ff]
        set wire [expr {$arrival - [clock_arrival_at [get_pins sram_clock_driver_$index/Y] ff]}]
        set offset [expr {$arrival - $wire / 2 - $mean}]
        lappend offsets $offset
        dict set sram_feeds $index [list $name $pin $besides $offsets $gate_name]
        if {![dict exists $latest $name] || $offset > [dict get $latest $name]} {
            dict set latest $name $offset
        }
    }
    set moves {}
    dict for {index entry} $sram_feeds {
        lassign $entry name pin besides offsets gate_name
        if {![dict exists $latest $name]} {
            continue
        }
        set above [tree_driver [lindex $besides end]]
        if {[dict get $latest $name] > 0 && $round < $sram_levels && $above ne "NULL"} {
            lappend moves $index $above
            lappend besides $above
            dict set sram_feeds $index [list $name $pin $besides $offsets $gate_name]
        }
    }
    if {[llength $moves] == 0} {
        break
    }
    foreach {index above} $moves {
        hang_sram_gate $index $above
    }
    detailed_placement
}

# A lift that took an SRAM further from the mean than the level below it is undone: at 1 GHz
# one line-buffer lane went from +0.8 to -48.9 ps, 49 ps ahead of every register.
# The two pins of a register file are judged by the further of them.
set spread {}
dict for {index entry} $sram_feeds {
    lassign $entry name pin besides offsets gate_name
    if {[llength $offsets] < 2} {
        continue
    }
    set last 0
    set before 0
    if {[dict exists $spread $name]} {
        lassign [dict get $spread $name] last before
    }
    dict set spread $name [list [expr {max($last, abs([lindex $offsets end]))}] \
        [expr {max($before, abs([lindex $offsets end-1]))}]]
}
set returned {}
dict for {index entry} $sram_feeds {
    lassign $entry name pin besides offsets gate_name
    if {![dict exists $spread $name]} {
        continue
    }
    lassign [dict get $spread $name] last before
    if {$last > $before} {
        set besides [lrange $besides 0 end-1]
        hang_sram_gate $index [lindex $besides end]
        dict set sram_feeds $index [list $name $pin $besides $offsets $gate_name]
        lappend returned $name
    }
}
if {[llength $returned] > 0} {
    detailed_placement
}

set report [open $reports/cts_sram_clocks.rpt w]
puts $report [format "mean arrival at the registers (FF): %.1f ps" $mean]
puts $report "input register gates a level higher: [join $input_gates { }]"
puts $report "SRAMs back one level after a lift that overshot: [join $returned { }]"
dict for {index entry} $sram_feeds {
    lassign $entry name pin besides offsets gate_name
    puts $report [format "%-64s levels up %d  offsets from the mean (FF) %s ps" $name/$pin [expr {[llength $besides] - 1}] \
        [join [lmap offset $offsets {format %+.1f $offset}] " "]]
}
close $report

# Feed buffers that serve no SRAM after the last choice
dict for {key buffer} $feed_buffers {
    set net [[$buffer findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        dict unset feed_buffers $key
    }
}
global_connect
detailed_placement
puts "SRAM clock gates on the register tree: [dict size $sram_feeds], from [dict size $feed_buffers] feed buffers"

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
with_hold_cells {
    repair_timing -hold -hold_margin 5
}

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
