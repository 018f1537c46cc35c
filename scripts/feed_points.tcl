if {[ord::get_db_block] eq "NULL"} {
    set build $::env(HE_BUILD)
    read_db $build/final.odb
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# BUMP GRID
# The origin, from the die's lower-left corner, is the one that the integration notes give to the
# hub; it keeps four rows of pads on the die. Pads alternate between VDD and VSS along rows and
# columns, with VDD at the origin. HE_BUMP_ORIGIN moves the grid to check other landings.
set bump_pitch 50.0
set bump_size 16.0
set bump_origin {42.08 19.23}
if {[info exists ::env(HE_BUMP_ORIGIN)]} {
    set bump_origin $::env(HE_BUMP_ORIGIN)
}
set point_step 2.0

set die [$block getDieArea]
set die_urx [expr {[$die xMax] / $dbu}]
set die_ury [expr {[$die yMax] / $dbu}]
lassign $bump_origin origin_x origin_y
set first_column [expr {int(ceil((-$bump_size / 2 - $origin_x) / $bump_pitch))}]
set last_column [expr {int(floor(($die_urx + $bump_size / 2 - $origin_x) / $bump_pitch))}]
set first_row [expr {int(ceil((-$bump_size / 2 - $origin_y) / $bump_pitch))}]
set last_row [expr {int(floor(($die_ury + $bump_size / 2 - $origin_y) / $bump_pitch))}]

# M9 STRAPS
# The straps run north to south.
set straps {VDD {} VSS {}}
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            dict lappend straps $supply [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
    }
}

# FEED POINTS
# A pad feeds a strap of its own net that it covers across the strap's whole width. Each such
# strap gets points along its centre line under the pad, every 2 um, since a single point per
# pad would crowd the pad's current into one node of the thin M9. A point is {x y strap_width}.
set feed_points {VDD {} VSS {}}
set pads {VDD 0 VSS 0}
for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
        set supply [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        set bump_x [expr {$origin_x + $column * $bump_pitch}]
        set bump_y [expr {$origin_y + $row * $bump_pitch}]
        set pad_llx [expr {$bump_x - $bump_size / 2}]
        set pad_lly [expr {$bump_y - $bump_size / 2}]
        set pad_urx [expr {$bump_x + $bump_size / 2}]
        set pad_ury [expr {$bump_y + $bump_size / 2}]
        set fed 0
        foreach strap [dict get $straps $supply] {
            lassign $strap llx lly urx ury
            if {$llx < $pad_llx || $urx > $pad_urx} {
                continue
            }
            set x [expr {($llx + $urx) / 2}]
            set to [expr {min($ury, $pad_ury)}]
            for {set y [expr {max($lly, $pad_lly)}]} {$y <= $to + 1e-6} {set y [expr {$y + $point_step}]} {
                dict lappend feed_points $supply [list $x $y [expr {$urx - $llx}]]
                set fed 1
            }
        }
        if {$fed} {
            dict incr pads $supply
        }
    }
}

# SIGN-OFF SOURCES
set feed_file $build/feed_points.toml
if {[info exists ::env(HE_FEED_POINTS)]} {
    set feed_file $::env(HE_FEED_POINTS)
}
set out [open $feed_file w]
foreach supply {VDD VSS} {
    set count [llength [dict get $feed_points $supply]]
    if {$count == 0} {
        close $out
        error "no pad of the bump grid covers a $supply strap on M9"
    }
    puts $out "sources.$supply = \["
    foreach point [dict get $feed_points $supply] {
        puts $out [format {  ["M9", %.3f, %.3f],} {*}[lrange $point 0 1]]
    }
    puts $out "\]"
    puts [format "feed points: %s %d pads, %d points" $supply [dict get $pads $supply] $count]
}
close $out
