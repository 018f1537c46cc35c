# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, M7 at 10.8 um, and M8 and M9 at 5.6 um with the
# block's supply pins on M9. The monitor's obstructions cut every layer up to M7.
# M8 and M9 carry no signals, so they are as dense as the deck allows: straps of 1.8 um (2 um
# at most) 1 um apart, the least spacing of wide metal. Every 16 um bump pad of the hub then
# covers two or three M9 straps of its own net, wherever it lands.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.288 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0 -extend_to_boundary

# Cut pitches keep the deck's via spacing: 45 nm between V6 and V7 cuts, 57 nm between V8 cuts.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# Each SRAM has horizontal M4 supply pins over its whole width. M5 straps cross them, kept 1 um
# clear of the pin edge on either orientation.
define_pdn_grid -name sram -macro -voltage_domains CORE -orient {R0 MY} \
    -cells fakeram_256x128 -halo {2.5 0.5 2.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# REGISTER FILE GRID
# The register files of the south band draw about 10 mA each, three times the current per um
# of width of the north row. Each gets five M5 pairs centred on it, an M7 pair over every M5
# pair and M6 at half the core pitch, so that the current drops from M8 to the pins with no
# run along M6. Back-to-back macros stand 72 to 120 nm apart, and a full halo on the
# back edge would strip the neighbour's last straps, so the back halo is 0.2 um. The M6 offset
# keeps the top strap inside the 28 um macro.
foreach {orient halo} {R0 {2.5 0.5 0.2 0.5} MY {0.2 0.5 2.5 0.5}} {
    define_pdn_grid -name regfile_$orient -macro -voltage_domains CORE -orient $orient \
        -cells {fakeregfile_64x64 fakeregfile_128x64} -halo $halo
    add_pdn_stripe -grid regfile_$orient -layer M5 -width 0.12 -spacing 0.072 -pitch 1.44 -offset 1.144 \
        -number_of_straps 5
    add_pdn_stripe -grid regfile_$orient -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.4
    add_pdn_stripe -grid regfile_$orient -layer M7 -width 0.288 -spacing 0.288 -pitch 1.44 -offset 1.06 \
        -number_of_straps 5
    add_pdn_connect -grid regfile_$orient -layers {M4 M5}
    add_pdn_connect -grid regfile_$orient -layers {M5 M6}
    add_pdn_connect -grid regfile_$orient -layers {M6 M7} -cut_pitch 0.08
    add_pdn_connect -grid regfile_$orient -layers {M7 M8} -cut_pitch 0.08
}

pdngen

# REGISTER FILE BAND
# Each register file's M6 straps end inside the macro, so the band's current ran east and west
# to the pads on M8 alone. The straps are joined across the pin channels and the back-to-back
# gaps, which makes M6 a second path along the band. A join continues its own strap on M6 and
# crosses other straps only on M5 and M7, so it needs no via.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set regfiles {}
foreach inst [$block getInsts] {
    if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
        lappend regfiles [$inst getBBox]
    }
}
# The widest gap is a 5 um pin channel, with each strap ending up to 1.1 um inside its macro.
set widest_gap [expr {8 * [$block getDbUnitsPerMicron]}]
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set rows {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6} {
                continue
            }
            foreach macro $regfiles {
                if {[$box xMin] >= [$macro xMin] && [$box xMax] <= [$macro xMax] &&
                    [$box yMin] >= [$macro yMin] && [$box yMax] <= [$macro yMax]} {
                    dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
                    break
                }
            }
        }
    }
    set joins [odb::dbSWire_create $net ROUTED]
    dict for {span pieces} $rows {
        lassign $span y_low y_high
        set pieces [lsort -integer -index 0 $pieces]
        for {set i 1} {$i < [llength $pieces]} {incr i} {
            set left [lindex $pieces [expr {$i - 1}] 1]
            set right [lindex $pieces $i 0]
            if {$right > $left && $right - $left <= $widest_gap} {
                odb::dbSBox_create $joins $m6 $left $y_low $right $y_high STRIPE
            }
        }
    }
}

# SUPPLY PINS
# M8 runs to the die edge to feed the mesh past the last M9 strap, and pdngen makes pins of its
# ends. The block's supply pins are its M9 straps alone.
foreach supply {VDD VSS} {
    foreach bpin [[[ord::get_db_block] findBTerm $supply] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M8"} {
                odb::dbBox_destroy $box
            }
        }
    }
}
