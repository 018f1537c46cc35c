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
# Supply wires are dropped and M6 to M9 hidden, since the mesh and the upper signal layers
# would cover macros and cells at this scale. Signal wiring on M1 to M5 stays.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
file mkdir $build/reports
set width [expr {[info exists ::env(HE_PICTURE_WIDTH)] ? $::env(HE_PICTURE_WIDTH) : 640}]
set hidden {}
foreach layer {M6 M7 M8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width $width {*}$hidden \
    -display_option [list "Instances/Physical/Fill cell" false] \
    -display_option [list "Misc/Instances/Names" false] \
    $build/reports/$stage.png
