# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, a mesh on M7 and M8, and M9 straps that carry the
# block's supply pins. The monitor's obstructions cut every layer up to M7. The M7 and M8 pitch
# of 10.8 um holds the SRAMs' drop: at 21.6 um the estimate was 3.0%, at 10.8 um 1.6%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.288 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 43.2 -offset 10.0 -extend_to_boundary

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
    -cells $sram_masters -halo {2.5 0.5 2.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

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
