source flow/setup.tcl

read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# FILL
# Fillers only, since decap cells beside routed wires can break M1 spacing, and a set for each
# threshold, since a gap takes the implant of the cells beside it.
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# PORT BUFFERS
# Every port meets one buffer of its own, or the root of its clock tree, and nothing else. Hold
# repair may have sized an input's buffer into a delay cell, which serves the same.
set unbuffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![regexp {^(BUF|INV|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        lappend unbuffered [$bterm getName]
    }
}
if {[llength $unbuffered] > 0} {
    error "[llength $unbuffered] ports without a buffer of their own: [lrange $unbuffered 0 9]"
}

# ROUTING AND POWER GRID CHECKS
drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antenna.rpt
foreach supply {VDD VSS} {
    check_power_grid -net $supply -error_file $reports/final_grid_$supply.rpt
}

# DATABASE, LAYOUT AND NETLIST
# These are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $build/final.v
write_verilog -include_pwr_gnd -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $build/final_power.v

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner ss $build/final.spef
read_spef -corner ff $build/final.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/final_hold.rpt
with_test_controls_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
}
report_clock_skew > $reports/final_skew.rpt
report_worst_slack -max > $reports/final_summary.rpt
report_worst_slack -min >> $reports/final_summary.rpt
report_tns >> $reports/final_summary.rpt
report_design_area >> $reports/final_summary.rpt
report_wire_length -summary >> $reports/final_summary.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

# POWER AND IR DROP
# An estimate at the slow corner with the SDC's activity defaults and each SRAM at 2 mW, in place
# of the 2.5 to 5 mW of the macros' abstract Liberty. The block is fed only where the hub's bump
# pads cover its M9 straps, at the same points that sign-off takes as its sources.
report_power -corner ss > $reports/final_power.rpt
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.002 -corner ss
    }
}
source scripts/feed_points.tcl
foreach {supply voltage} {VDD 0.63 VSS 0.0} {
    set sources $build/feed_$supply.vsrc
    set out [open $sources w]
    foreach point [dict get $feed_points $supply] {
        puts $out [format "%.3f, %.3f, %.3f, %s" {*}$point $voltage]
    }
    close $out
    tee -file $reports/final_ir_$supply.rpt [list analyze_power_grid -net $supply -corner ss -vsrc $sources]
}

# GDS
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/stream_gds.py $build/final.def $build/final.gds >@ stdout
