set build [lindex $argv 0]
set file_list [lindex $argv 1]
set reports $build/reports

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# The macros' Liberty is in ns and pF, so it is read after the cells, which set ps and fF.
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# CELLS
# Every flop must have a scan twin for the swap after the floorplan: DFFHQNx1 to x3 map to SDFHx1 to x3.
# DFFHQx4, the falling-edge flops and the flop with asynchronous set and reset have none.
# Clock gates are only those that the RTL places.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

# RTL
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
    lappend sources $line
  }
}
close $list_file
read_rtl -top home_engine {*}$sources

# REGISTERS
# Registers keep their names and polarity and are not merged, so that sign-off can pair them with
# the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 8

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/func.sdc

# The clock gates of the RTL stay, also those whose enable is constant.
set_dont_touch [get_cells -hierarchical *.u_icg]

# SYNTHESIS
synthesize -effort high -stages $build/synth_stages
write_netlist $build/synth.v

# REPORTS
report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_checks -path_count 20 > $reports/synth_timing.rpt
report_estimate -path_count 4 > $reports/synth_estimate.rpt
report_check_types > $reports/synth_electrical.rpt
