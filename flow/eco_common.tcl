source flow/setup.tcl

set base $::env(HE_BASE)
read_db $base/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: [$inst getName]/$pin is open"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "ECO: net [$net getName] has no cell driver"
}

proc expect_master {inst pattern what} {
    set master [[$inst getMaster] getName]
    if {![string match $pattern $master]} {
        error "ECO: $what is driven by [$inst getName] ($master), not $pattern"
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# WIRING LEVEL
# The ECO may change M1 to M4 and the vias up to V3, so every net that it touches must have its
# wires before the ECO on those layers alone. This is the highest routing level of a net's wires.
set routing_levels {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set routing_levels [$layer getName] [$layer getRoutingLevel]
    }
}
set top_level [dict get $routing_levels M4]
set shape_itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc wire_level {net} {
    set level 0
    if {[$net getWire] eq "NULL"} {
        return 0
    }
    $::shape_itr begin [$net getWire]
    while {[$::shape_itr next $::shape]} {
        if {[$::shape isVia]} {
            set via [$::shape getTechVia]
            if {$via eq "NULL"} {
                set via [$::shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$::shape getTechLayer]
        }
        set level [expr {max($level, [$layer getRoutingLevel])}]
    }
    return $level
}

# Nets of one signal: every net behind a net through buffers and inverters, with the same
# polarity. Spare cells are left out.
proc same_signal {net} {
    set inverted 0
    while {[llength [$net getBTerms]] == 0} {
        set inst [driver_of $net]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)} $master]} {
            break
        }
        set inverted [expr {$inverted ^ [string match INV* $master]}]
        set net [pin_net $inst A]
    }
    set nets {}
    set frontier [list [list $net $inverted]]
    while {[llength $frontier] > 0} {
        set next {}
        foreach entry $frontier {
            lassign $entry net inverted
            if {!$inverted} {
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

# Of several nets of one signal, the one nearest a point whose wires stay within the ECO's layers
proc low_tap {nets point what} {
    set best ""
    set best_reach 1e30
    foreach net $nets {
        if {[wire_level $net] > $::top_level} {
            continue
        }
        set reach [net_reach $net $point]
        if {$reach < $best_reach} {
            set best_reach $reach
            set best $net
        }
    }
    if {$best eq ""} {
        error "ECO: no net of $what has its wires on M1 to M4"
    }
    return $best
}

# Nearest pin of a net to a point
proc net_reach {net point} {
    set best 1e30
    foreach iterm [$net getITerms] {
        set best [expr {min($best, [distance [centre [$iterm getInst]] $point])}]
    }
    return $best
}

# SPARE CLUSTERS
# A cluster is the 16 cells named spare_NN_*. One that the ECO may take has every input on its
# own tie net and every output open.
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_(.*)$} [$inst getName] -> cluster role]} {
        dict set clusters $cluster $role $inst
    }
}
proc cluster_free {cluster} {
    set tie_net [$::block findNet ${cluster}_tie_lo]
    dict for {role inst} [dict get $::clusters $cluster] {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq "CLK"} {
                continue
            }
            set net [$iterm getNet]
            if {$role eq "tielo" || [$mterm getIoType] eq "INPUT"} {
                if {$net ne $tie_net} {
                    return 0
                }
            } elseif {$net ne "NULL"} {
                return 0
            }
        }
    }
    return 1
}
proc cluster_centre {cluster} {
    set xs {}
    set ys {}
    dict for {role inst} [dict get $::clusters $cluster] {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# REWIRING
# Nets that lose a pin are routed anew. Nets that only gain one keep their wires, and the
# router adds the branch to the new pin. The level script sets touched and cut to empty dicts.
proc release {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
            dict set ::touched [[$iterm getNet] getName] [$iterm getNet]
            dict set ::cut [[$iterm getNet] getName] [$iterm getNet]
            $iterm disconnect
        }
    }
}

proc wire {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        dict set ::touched [[$iterm getNet] getName] [$iterm getNet]
        dict set ::cut [[$iterm getNet] getName] [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "ECO: net $name exists"
    }
    return $net
}
