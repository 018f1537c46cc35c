set build $::env(HE_BUILD)
set database [expr {[info exists ::env(HE_CHECK_DB)] ? $::env(HE_CHECK_DB) : "$build/place.odb"}]
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set passed 0
set failed 0

# Wire segments of a routed net, vias left out; an unrouted net has none
proc wire_shapes {net} {
    set found {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $found
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {1} {
        set shape [odb::dbShape]
        if {![$shapes next $shape]} {
            break
        }
        if {![$shape isVia]} {
            lappend found $shape
        }
    }
    return $found
}

proc result {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc microns {value} {
    expr {$value / $::dbu}
}

proc overlaps {box llx lly urx ury} {
    expr {[microns [$box xMin]] < $urx && [microns [$box xMax]] > $llx &&
          [microns [$box yMin]] < $ury && [microns [$box yMax]] > $lly}
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set aspect [expr {$die_width / $die_height}]
result outline [expr {abs($aspect - 1.4) <= 0.007}] [format "die %.3f x %.3f um, width/height %.3f" $die_width $die_height $aspect]

set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE}} {
        continue
    }
    set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
# The outline is set at 52%; placement repair may add a few points, never take any away.
set utilization [expr {100.0 * $used_area / $core_area}]
result utilization [expr {$utilization >= 51.5 && $utilization <= 56.0}] [format "%.1f%% of the core (51.5 to 56)" $utilization]

# KEEP-OUT
set keepout_half 13.0
set keepout_llx [expr {$die_width / 3.0 - $keepout_half}]
set keepout_lly [expr {$die_height / 2.0 - $keepout_half}]
set keepout_urx [expr {$die_width / 3.0 + $keepout_half}]
set keepout_ury [expr {$die_height / 2.0 + $keepout_half}]
set keepout [list $keepout_llx $keepout_lly $keepout_urx $keepout_ury]

set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$keepout]} {
        lappend intruders [$inst getName]
    }
}
result keepout_cells [expr {[llength $intruders] == 0}] \
    "[llength $intruders] instances in [format {%.1f %.1f %.1f %.1f} {*}$keepout] [lrange $intruders 0 4]"

set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [microns [$box xMin]] <= $keepout_llx + 0.001 && [microns [$box xMax]] >= $keepout_urx - 0.001 &&
        [microns [$box yMin]] <= $keepout_lly + 0.001 && [microns [$box yMax]] >= $keepout_ury - 0.001} {
        set covered 1
    }
}
result keepout_blockage $covered "hard placement blockage over the keep-out"

set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[microns [$box xMin]] <= $keepout_llx + 0.001 && [microns [$box xMax]] >= $keepout_urx - 0.001 &&
        [microns [$box yMin]] <= $keepout_lly + 0.001 && [microns [$box yMax]] >= $keepout_ury - 0.001} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
set missing [lmap layer {M1 M2 M3 M4 M5 M6 M7} {expr {$layer in $obstructed ? [continue] : $layer}}]
result keepout_obstructions [expr {[llength $missing] == 0}] "routing obstructions missing on: $missing"

set wires_inside 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= 7 && [overlaps $shape {*}$keepout]} {
                incr wires_inside
            }
        }
    }
    foreach shape [wire_shapes $net] {
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= 7 && [overlaps $shape {*}$keepout]} {
            incr wires_inside
        }
    }
}
result keepout_wires [expr {$wires_inside == 0}] "$wires_inside M1-M7 shapes in the keep-out"

# MACROS
set bad_macros {}
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macro_count
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY} || ![$inst isFixed] ||
        [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend bad_macros "[$inst getName] [$inst getOrient]"
    }
}
result macros [expr {$macro_count == 22 && [llength $bad_macros] == 0}] \
    "$macro_count macros, R0 or MY, fixed and inside the core; faults: $bad_macros"

# PIN SIDES
set half [expr {$die_height / 2.0}]
set wrong_side {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pin_box [$bterm getBBox]
    set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    if {[string match xbar_out_* $name]} {
        set ok [expr {$x < 0.5 && $y >= $half}]
    } elseif {[string match xbar_* $name]} {
        set ok [expr {$x < 0.5 && $y < $half}]
    } elseif {[string match mem_* $name]} {
        set ok [expr {$x > $die_width - 0.5}]
    } else {
        set ok [expr {$y > $die_height - 0.5}]
    }
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {!$ok || [$layer getRoutingLevel] > 7} {
        lappend wrong_side "$name ([format {%.1f %.1f} $x $y] [$layer getName])"
    }
}
result pin_sides [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] pins off their edge or above M7: [lrange $wrong_side 0 4]"

# ROUTING LAYERS
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach shape [wire_shapes $net] {
        if {[[$shape getTechLayer] getRoutingLevel] > 7} {
            incr high_wires
        }
    }
}
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result routing_layers [expr {$high_wires == 0 && $top_layer eq "M7"}] \
    "top signal routing layer $top_layer, $high_wires signal shapes above M7"

# SCAN CHAINS
# A chain is followed from scan_in through each flop's QN to the next SI, across any buffers
# that repair put on the way, and must end on the scan_out of the same number.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The next SI pin, or else the scan_out port, behind a net and any buffers or inverters that
# repair put on it
proc next_in_chain {net chain} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            set found [next_in_chain [[$inst findITerm Y] getNet] $chain]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# Spare cells that an ECO has taken are listed in its report, and count as logic. The other spare
# flops belong on no chain and are not counted.
set eco_cells {}
if {[file exists $build/reports/eco_cells.rpt]} {
    set file [open $build/reports/eco_cells.rpt]
    foreach line [split [read $file] \n] {
        if {[llength $line] > 0} {
            dict set eco_cells [lindex $line 0] 1
        }
    }
    close $file
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] &&
        (![string match spare_* [$inst getName]] || [dict exists $eco_cells [$inst getName]])} {
        incr scan_flops
    }
}
set on_chain {}
set chained 0
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set clocks {}
    set length 0
    set ends_ok 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        set next [next_in_chain $net $chain]
        if {$next eq "" || [string match *BTerm* $next]} {
            set ends_ok [expr {$next ne ""}]
            break
        }
        set flop [$next getInst]
        dict set on_chain [$flop getName] $chain
        dict set clocks [clock_source [$flop findITerm CLK]] 1
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    set clocks [dict keys $clocks]
    set expected [expr {$chain == 15 ? "ring_clk" : "clk"}]
    result scan_chain_$chain [expr {$ends_ok && $length > 0 && $clocks eq $expected}] \
        "$length flops on clock $clocks, ends on scan_out: $ends_ok"
    incr chained $length
    if {$chain < 15} {
        lappend lengths $length
    }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result scan_balance [expr {$spread <= 1}] "chains 0 to 14 hold [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
result scan_coverage [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"

# SPARE CELLS
# Clusters are the cells named spare_NN_*. Each holds the same 16 RVT cells, fixed, outside the
# keep-out (checked with every instance above) and off the chains. Every input but the flop's
# clock is on the cluster's tie net, every output is open, and all but the flop are dont_touch,
# as is the tie net.
set spare_mix {AO22x1 AOI21x1 AOI22x1 BUFx2 BUFx4 INVx2 INVx2 INVx4 NAND2x1 NAND2x1 NOR2x1 NOR2x1 OAI21x1
    OAI22x1 SDFHx1 TIELOx1}
set spare_clusters 72
set spare_reach_limit 20.0

set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> number]} {
        dict lappend clusters $number $inst
    }
}

set wrong_mix {}
set unprotected {}
set miswired {}
set chained_spares {}
set centres {}
set spare_cells 0
dict for {number cells} $clusters {
    incr spare_cells [llength $cells]
    set masters [lsort [lmap inst $cells {regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] {}}]]
    if {$masters ne [lsort $spare_mix]} {
        lappend wrong_mix "spare_$number ([llength $cells] cells)"
    }

    set tie_net [$block findNet spare_${number}_tie_lo]
    if {$tie_net eq "NULL" || ![$tie_net isDoNotTouch]} {
        lappend unprotected spare_${number}_tie_lo
    }
    set llx 1e30
    set lly 1e30
    set urx -1e30
    set ury -1e30
    foreach inst $cells {
        set name [$inst getName]
        if {[dict exists $eco_cells $name]} {
            continue
        }
        set flop [string match SDFH* [[$inst getMaster] getName]]
        if {![$inst isFixed] || (!$flop && ![$inst isDoNotTouch])} {
            lappend unprotected $name
        }
        if {$flop && [dict exists $on_chain $name]} {
            lappend chained_spares "$name (chain [dict get $on_chain $name])"
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set pin [$mterm getName]
            if {$flop && $pin eq "CLK"} {
                set ok [expr {[clock_source $iterm] eq "clk"}]
            } elseif {[$mterm getIoType] eq "INPUT" || [string match TIELO* [[$inst getMaster] getName]]} {
                set ok [expr {$net ne "NULL" && $net eq $tie_net}]
            } else {
                set ok [expr {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1}]
            }
            if {!$ok} {
                lappend miswired $name/$pin
            }
        }
        set box [$inst getBBox]
        set llx [expr {min($llx, [microns [$box xMin]])}]
        set lly [expr {min($lly, [microns [$box yMin]])}]
        set urx [expr {max($urx, [microns [$box xMax]])}]
        set ury [expr {max($ury, [microns [$box yMax]])}]
    }
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] != [llength [lsearch -all -glob \
            [lmap iterm [$tie_net getITerms] {[$iterm getInst] getName}] spare_${number}_*]]} {
        lappend miswired spare_${number}_tie_lo
    }
    lappend centres [list $number [expr {($llx + $urx) / 2}] [expr {($lly + $ury) / 2}]]
}
result spare_clusters [expr {[dict size $clusters] == $spare_clusters && [llength $wrong_mix] == 0}] \
    "[dict size $clusters] clusters (plan $spare_clusters x [llength $spare_mix]), $spare_cells cells, wrong mix: [lrange $wrong_mix 0 4]"
result spare_protection [expr {[llength $unprotected] == 0}] \
    "[llength $unprotected] spare cells or tie nets not fixed or not dont_touch: [lrange $unprotected 0 4]"
result spare_wiring [expr {[llength $miswired] == 0 && $spare_cells > 0}] \
    "[llength $miswired] pins off their tie net, not open or off clk: [lrange $miswired 0 4]"
result spare_scan [expr {[llength $chained_spares] == 0}] "[llength $chained_spares] spare flops on a chain: [lrange $chained_spares 0 4]"

foreach centre $centres {
    puts [format "spare_%s centre %.2f %.2f" {*}$centre]
}

# Reach: the distance from a row position, every 2 um along each row and at both ends, to the
# nearest cluster centre.
set worst 0.0
set worst_at {0 0}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_llx [microns [$box xMin]]
    set row_urx [microns [$box xMax]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    set steps [expr {max(1, int(ceil(($row_urx - $row_llx) / 2.0)))}]
    for {set step 0} {$step <= $steps} {incr step} {
        set x [expr {$row_llx + ($row_urx - $row_llx) * $step / $steps}]
        set nearest 1e30
        foreach centre $centres {
            set distance [expr {($x - [lindex $centre 1]) ** 2 + ($y - [lindex $centre 2]) ** 2}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_at [list $x $y]
        }
    }
}
set worst [expr {sqrt($worst)}]
result spare_reach [expr {[llength $centres] > 0 && $worst <= $spare_reach_limit}] \
    [format "worst %.2f um at %.1f %.1f (at most %.0f um)" $worst {*}$worst_at $spare_reach_limit]

puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
