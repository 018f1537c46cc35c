set build $::env(HE_BUILD)
set stage [expr {[info exists ::env(HE_STAGE)] ? $::env(HE_STAGE) : "final"}]
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $lef_dir/$master.lef
}
read_def $build/$stage.def

# VIEW
# Before routing the supply straps would hide the cells, so this session drops them first.
if {$stage in {floorplan place}} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            foreach wire [$net getSWires] {
                odb::dbSWire_destroy $wire
            }
        }
    }
}
file mkdir $build/reports
set width [expr {[info exists ::env(HE_PICTURE_WIDTH)] ? $::env(HE_PICTURE_WIDTH) : 1400}]
save_image -width $width $build/reports/$stage.png
