set design home_engine
set build $::env(HE_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(HE_THREADS)

set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM

# TECHNOLOGY AND CELLS
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# MACROS
set sram_masters {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64}
foreach master $sram_masters {
    read_lef $lef_dir/$master.lef
}

# LIBRARIES, SLOW AND FAST
# The SRAMs have a typical view only, so the same file serves both corners. A session that writes
# a timing model loads its own corner alone, since with both loaded the fast model would take
# the slow corner's clock-to-output.
set corners {ss ff}
if {[info exists ::env(HE_CORNER)]} {
    set corners $::env(HE_CORNER)
}
define_corners {*}$corners
foreach {corner process} {ss SS ff FF} {
    if {$corner ni $corners} {
        continue
    }
    foreach vt {RVT LVT SLVT} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
        }
    }
    foreach master $sram_masters {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
}

# LAYER RC
# Resistance at least width and capacitance at twice the least spacing, both from the kit's
# extraction rules. M8 and M9 need values too, or the power grid analysis stops.
foreach {layer resistance capacitance} {
    M1 3.129e-02 1.280e-01
    M2 2.971e-02 1.202e-01
    M3 3.129e-02 1.246e-01
    M4 1.804e-02 1.392e-01
    M5 1.899e-02 1.405e-01
    M6 1.188e-02 1.764e-01
    M7 1.251e-02 1.696e-01
    M8 8.447e-03 1.421e-01
    M9 8.895e-03 1.362e-01
} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

# The extraction rules give no via resistance, so these are the kit's figures per cut.
foreach {via resistance} {V1 1.72e-02 V2 1.72e-02 V3 1.72e-02 V4 1.18e-02 V5 1.18e-02 V6 8.2e-03 V7 8.2e-03 V8 6.3e-03} {
    set_layer_rc -via $via -resistance $resistance
}

# WIRE RC FOR ESTIMATES
# Clock trees are routed on M5 and above, where the resistance is less than half that of M2 and M3.
set_wire_rc -signal -layers {M2 M3 M4}
set_wire_rc -clock -layer M5

# DONT USE
# Fractional drives crowd the pins and DFFHQx4 has no scan twin. SLVT is freed only for setup
# repair after the tree, because the hub's leakage budget allows a quarter of the cells at most.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set slvt_cells *_ASAP7_75t_SL
set_dont_use [concat $dont_use_cells $slvt_cells]

# HOLD CELLS
# The kit's delay cells are fractional drives, so the list above bars them. Hold repair frees
# them for its own run: one delay cell stands for several buffers on a path with setup to spare,
# such as the microcode write data and the line fills into the SRAMs.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc with_hold_cells {script} {
    unset_dont_use $::hold_cells
    uplevel 1 $script
    set_dont_use $::hold_cells
}

# SRAM CLOCK GATES
# Each SRAM clock pin has a clock gate of its own, which drives nothing else but, once the
# tree is built, the pin's driver. Returns {macro pin gate} for each.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc sram_clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::sram_masters} {
            continue
        }
        foreach pin {clk rclk wclk} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set gate [net_driver [$iterm getNet]]
            if {$gate ne "" && [string match sram_clock_driver_* [$gate getName]]} {
                set gate [net_driver [[$gate findITerm A] getNet]]
            }
            if {$gate ne "" && ![string match ICG* [[$gate getMaster] getName]]} {
                set gate ""
            }
            if {$gate eq ""} {
                error "SRAM clock pin [$inst getName]/$pin is not driven by a clock gate"
            }
            lappend gates [list $inst $pin $gate]
        }
    }
    return $gates
}

set signal_layers M2-M7
set clock_layers M4-M7

set sdc_file constraints/func.sdc

# TEST CONTROLS
# scan_en and test_mode are held by case analysis in every mode. A net held constant keeps
# whatever slew it has: buffer_ports and repair_design pass it by and the slew report leaves it
# out, while sign-off judges its slew. Those steps run with the two free, and the SDC's value
# for the mode (test_value) is set again after.
proc with_test_controls_free {script} {
    set controls [get_ports {scan_en test_mode}]
    unset_case_analysis $controls
    uplevel 1 $script
    set_case_analysis $::test_value $controls
}

# TOOL OPTIONS
# Options beyond OpenROAD's own, for the tree, hold repair and the ECO, which the tool's hooks
# may give. The hooks may also define repair_on_extraction, which the route stage calls.
set cts_options {}
set hold_options {}
set eco_setup_options {}
if {[file exists tools/pnr_hooks.tcl]} {
    source tools/pnr_hooks.tcl
}
