# HOLD BUFFERS ON THE FINAL DATABASE
# Counts the buffers that hold repair added (instances named hold<N>) by kind and by the group
# of registers or SRAM pins that they serve, with their cell area, from the final database and
# the flow's extraction at FF, where hold is decided.
#
# Kinds:
#   scan hop      the buffer lies on a wire that runs, through buffers alone, from a register's
#                 output to scan inputs (SI) only
#   SRAM input    the worst hold path through it ends at an SRAM pin
#   input pin     that path starts at an input port
#   register      that path runs from a register to a register, possibly through logic into SI
# A buffer that no constrained hold path passes is counted as unclassified and listed. The run
# fails when the database holds no hold buffer, or when the timer gives no path and no
# structure for more than a tenth of them, since the counts would then mean nothing.
#
# Writes $reports/hold_buffers.rpt. HE_CHECK_DB names another database, timed with placement
# estimates; on one from before the tree, which has no hold buffer, the run is seen to fail.

set ::env(HE_CORNER) ff
source flow/setup.tcl

set database $build/final.odb
if {[info exists ::env(HE_CHECK_DB)]} {
    set database $::env(HE_CHECK_DB)
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$database eq "$build/final.odb"} {
    read_spef -corner ff $build/final.spef
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]

proc is_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Output net of a buffer, and the input iterm.
proc buffer_pins {inst} {
    set in ""
    set out ""
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            set in $iterm
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            set out $iterm
        }
    }
    return [list $in $out]
}

# Driver of a net: an instance output iterm, or "port".
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        return port
    }
    return ""
}

# Follows a net backward through buffers to the first driver that is not one.
proc root_driver {net} {
    for {set hops 0} {$hops < 64} {incr hops} {
        set driver [net_driver $net]
        if {$driver eq "" || $driver eq "port"} {
            return $driver
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return $driver
        }
        lassign [buffer_pins $inst] in out
        if {$in eq ""} {
            return $driver
        }
        set net [$in getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Follows a net forward through buffers; returns the sink iterms that are not buffer inputs.
proc final_sinks {net} {
    set sinks {}
    set front [list $net]
    set seen {}
    while {[llength $front] > 0} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {[llength [$net getBTerms]] > 0} {
            lappend sinks port
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lassign [buffer_pins $inst] in out
                if {$out ne "" && [$out getNet] ne "NULL"} {
                    lappend front [$out getNet]
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Group of an endpoint: the register's name without its bit index and mapping suffix, or the
# SRAM instance with its pin bus.
proc group_name {inst_name pin_name is_macro} {
    regsub -all {\\} $inst_name {} name
    if {$is_macro} {
        regsub {\[[0-9]+\]$} $pin_name {} bus
        return "$name $bus"
    }
    regsub {\$.*$} $name {} name
    regsub -all {\[[0-9]+\]} $name {[]} name
    regsub -all {_[0-9]+(?=[_/\[]|$)} $name {_N} name
    return $name
}

set ::group_floor 5
if {[info exists ::env(HE_GROUP_FLOOR)]} {
    set ::group_floor $::env(HE_GROUP_FLOOR)
}
set kinds {scan_hop sram_input input_pin register unclassified}
foreach kind $kinds {
    set count($kind) 0
    set area($kind) 0.0
}
set groups {}
set group_hops {}
set unclassified {}
set masters {}
set total 0
set total_area 0.0

foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
        continue
    }
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    incr total
    set total_area [expr {$total_area + $cell_area}]
    dict incr masters [$master getName]
    lassign [buffer_pins $inst] in out
    set kind ""
    set group ""

    # Scan hop by structure.
    if {$in ne "" && $out ne "" && [$in getNet] ne "NULL" && [$out getNet] ne "NULL"} {
        set driver [root_driver [$in getNet]]
        set sinks [final_sinks [$out getNet]]
        if {$driver ne "" && $driver ne "port" && [is_register [$driver getInst]] && [llength $sinks] > 0} {
            set all_si 1
            foreach sink $sinks {
                if {$sink eq "port" || [[$sink getMTerm] getName] ne "SI"} {
                    set all_si 0
                    break
                }
            }
            if {$all_si} {
                set kind scan_hop
                set sink_inst [[lindex $sinks 0] getInst]
                set group [group_name [$sink_inst getName] SI 0]
            }
        }
    }

    # Otherwise by the worst hold path through the buffer.
    if {$kind eq ""} {
        set pin [get_pins -quiet "[get_name [get_cells [$inst getName]]]/A"]
        set ends {}
        if {$pin ne ""} {
            set ends [find_timing_paths -through $pin -path_delay min -group_path_count 1 -corner ff]
        }
        if {[llength $ends] == 0} {
            set kind unclassified
            lappend unclassified [$inst getName]
        } else {
            set start [get_property [lindex $ends 0] startpoint]
            set end [get_property [lindex $ends 0] endpoint]
            set end_name [get_full_name $end]
            if {[$end is_top_level_port]} {
                set kind register
                set group "output port $end_name"
            } else {
                set end_cell [get_cells -of_objects $end]
                set end_inst [$block findInst [get_full_name $end_cell]]
                set is_macro [expr {$end_inst ne "NULL" && [[$end_inst getMaster] isBlock]}]
                set pin_name [get_property $end lib_pin_name]
                set group [group_name [get_full_name $end_cell] $pin_name $is_macro]
                if {$is_macro} {
                    set kind sram_input
                } elseif {[$start is_top_level_port]} {
                    set kind input_pin
                } else {
                    set kind register
                }
            }
        }
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + $cell_area}]
    if {$group ne ""} {
        dict incr groups $group
        if {$kind eq "scan_hop"} {
            dict incr group_hops $group
        }
    }
}

set report [open $reports/hold_buffers.rpt w]
proc out {line} {
    upvar report report
    puts $report $line
    puts $line
}
out "Hold buffers in $database (instances named hold<N>), worst hold path at FF"
out [format "total %d, area %.1f um2" $total $total_area]
foreach name [lsort [dict keys $masters]] {
    out [format "  %-24s %6d" $name [dict get $masters $name]]
}
out ""
out "By kind:"
foreach kind $kinds {
    out [format "  %-14s %6d  %7.1f um2" $kind $count($kind) $area($kind)]
}
out ""
out "By the register or SRAM pin group that each serves ($::group_floor or more), with the scan hops among them:"
foreach pair [lsort -integer -decreasing -index 1 [lmap {k v} $groups {list $k $v}]] {
    lassign $pair name n
    if {$n < $::group_floor} {
        break
    }
    set hops 0
    if {[dict exists $group_hops $name]} {
        set hops [dict get $group_hops $name]
    }
    out [format "  %6d  %6d  %s" $n $hops $name]
}
if {[llength $unclassified] > 0} {
    out ""
    out "Unclassified (no constrained hold path and not a scan hop): [lrange $unclassified 0 19]"
}
close $report

if {$total == 0} {
    error "no hold buffer found in $database"
}
if {$count(unclassified) * 10 > $total} {
    error "$count(unclassified) of $total hold buffers could not be classified"
}
