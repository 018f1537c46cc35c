# CLUSTER CONTENTS
# Name, RVT cell and row within the cluster. The AO22 with an inverter makes a 2:1 mux.
set spare_mix {
    sdfh    SDFHx1  0
    tielo   TIELOx1 0
    invx2_0 INVx2   0
    invx2_1 INVx2   0
    invx4   INVx4   0
    bufx2   BUFx2   0
    bufx4   BUFx4   0
    ao22    AO22x1  0
    nand2_0 NAND2x1 1
    nand2_1 NAND2x1 1
    nor2_0  NOR2x1  1
    nor2_1  NOR2x1  1
    aoi21   AOI21x1 1
    oai21   OAI21x1 1
    aoi22   AOI22x1 1
    oai22   OAI22x1 1
}

set spare_masters {}
set row_widths {0 0}
foreach {name cell row} $spare_mix {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL" || [llength [get_lib_cells -quiet */${cell}_ASAP7_75t_R]] == 0} {
        error "spare cells: no RVT cell $cell in the libraries"
    }
    dict set spare_masters $name $master
    lset row_widths $row [expr {[lindex $row_widths $row] + [$master getWidth]}]
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]

# FREE ROW SPACE
# Row pieces and the cells already placed in them (taps), by the y of the row.
set row_pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

set hard_blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# The piece of row y that holds the span from x to x + width on its own site grid, or ""
proc free_span {y x width} {
    global row_pieces taken hard_blockages row_height
    if {![dict exists $row_pieces $y]} {
        return ""
    }
    foreach piece [dict get $row_pieces $y] {
        lassign $piece piece_llx piece_urx orient site
        if {$x < $piece_llx || $x + $width > $piece_urx || ($x - $piece_llx) % $site != 0} {
            continue
        }
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    return ""
                }
            }
        }
        foreach box $hard_blockages {
            lassign $box llx lly urx ury
            if {$x < $urx && $x + $width > $llx && $y < $ury && $y + $row_height > $lly} {
                return ""
            }
        }
        return $piece
    }
    return ""
}

# ROW AREA BY TILE
# The core is cut into 10 x 10 tiles. A tile whose rows cover a tenth of it or more gets one
# cluster, at the centroid of those rows. The thinner tiles are slivers beside a macro or the
# keep-out, whose rows lie within reach of a neighbouring tile's cluster.
set tiles_x 10
set tiles_y 10
set tile_share 0.10
set cluster_count 72
set core [$block getCoreArea]
set tile_width [expr {double([$core dx]) / $tiles_x}]
set tile_height [expr {double([$core dy]) / $tiles_y}]

set centres {}
for {set j 0} {$j < $tiles_y} {incr j} {
    for {set i 0} {$i < $tiles_x} {incr i} {
        set tile_llx [expr {[$core xMin] + $i * $tile_width}]
        set tile_lly [expr {[$core yMin] + $j * $tile_height}]
        set tile_urx [expr {$tile_llx + $tile_width}]
        set tile_ury [expr {$tile_lly + $tile_height}]
        set area 0.0
        set moment_x 0.0
        set moment_y 0.0
        dict for {y pieces} $row_pieces {
            if {$y < $tile_lly || $y + $row_height > $tile_ury} {
                continue
            }
            foreach piece $pieces {
                set llx [expr {max([lindex $piece 0], $tile_llx)}]
                set urx [expr {min([lindex $piece 1], $tile_urx)}]
                if {$urx <= $llx} {
                    continue
                }
                set piece_area [expr {($urx - $llx) * double($row_height)}]
                set area [expr {$area + $piece_area}]
                set moment_x [expr {$moment_x + $piece_area * ($llx + $urx) / 2.0}]
                set moment_y [expr {$moment_y + $piece_area * ($y + $row_height / 2.0)}]
            }
        }
        if {$area >= $tile_share * $tile_width * $tile_height} {
            lappend centres [list [expr {$moment_x / $area}] [expr {$moment_y / $area}] \
                $tile_llx $tile_lly $tile_urx $tile_ury]
        }
    }
}
if {[llength $centres] != $cluster_count} {
    error "spare cells: [llength $centres] tiles hold rows, the plan has $cluster_count clusters"
}

# CLUSTER PLACEMENT
# Each cluster takes two abutting rows inside its tile, as near the centroid as free sites allow.
proc find_cluster_spot {centre_x centre_y tile_llx tile_lly tile_urx tile_ury} {
    global row_pieces row_height cluster_width
    set best ""
    set best_distance 1e30
    dict for {y pieces} $row_pieces {
        set above [expr {$y + $row_height}]
        if {$y < $tile_lly || $above + $row_height > $tile_ury ||
            abs($y + $row_height - $centre_y) > $best_distance} {
            continue
        }
        foreach piece $pieces {
            lassign $piece piece_llx piece_urx orient site
            set first [expr {$piece_llx + int(ceil(($tile_llx - $piece_llx) / double($site))) * $site}]
            set first [expr {max($first, $piece_llx)}]
            set last [expr {min($piece_urx, int($tile_urx)) - $cluster_width}]
            for {set x $first} {$x <= $last} {incr x $site} {
                set distance [expr {hypot($x + $cluster_width / 2.0 - $centre_x, $above - $centre_y)}]
                if {$distance >= $best_distance} {
                    continue
                }
                set lower [free_span $y $x $cluster_width]
                set upper [free_span $above $x $cluster_width]
                if {$lower ne "" && $upper ne ""} {
                    set best [list $x $y [lindex $lower 2] [lindex $upper 2]]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

set clock_net [[$block findBTerm clk] getNet]
set spare_count 0
set spare_area 0
set index 0
foreach centre $centres {
    lassign $centre centre_x centre_y
    set spot [find_cluster_spot {*}$centre]
    if {$spot eq ""} {
        error [format "spare cells: no free space for a cluster near %.2f %.2f" \
            [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
    }
    lassign $spot cluster_x cluster_y lower_orient upper_orient
    set prefix [format spare_%02d $index]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]

    set next_x [list $cluster_x $cluster_x]
    foreach {name cell row} $spare_mix {
        set master [dict get $spare_masters $name]
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        set x [lindex $next_x $row]
        set y [expr {$cluster_y + $row * $row_height}]
        $inst setOrient [expr {$row == 0 ? $lower_orient : $upper_orient}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
        lset next_x $row [expr {$x + [$master getWidth]}]

        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$name eq "tielo"} {
                $iterm connect $tie_net
            } elseif {[$mterm getName] eq "CLK"} {
                $iterm connect $clock_net
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            }
        }
        incr spare_count
        incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
    }

    # The flop stays free: the tree builder must move its clock pin onto a leaf buffer.
    foreach name [dict keys $spare_masters] {
        if {$name ne "sdfh"} {
            [$block findInst ${prefix}_$name] setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1
    incr index
}
global_connect

set standard_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP_PRE}} {
        incr standard_area [expr {[$master getWidth] * [$master getHeight]}]
    }
}
puts [format "spare cells: %d clusters of %d cells, %d cells, %.1f um2, %.2f%% of the standard-cell area" \
    $index [expr {[llength $spare_mix] / 3}] $spare_count [expr {double($spare_area) / $dbu / $dbu}] \
    [expr {100.0 * $spare_area / $standard_area}]]
