source flow/setup.tcl

# NETLIST AND CONSTRAINTS
read_verilog $build/synth.v
link_design $design
read_sdc $sdc_file

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# SDFH has two pins more than DFFHQN, so odb cannot swap the master in place: each flop is
# created again under its own name with the scan twin of the same drive and threshold.
set swapped 0
foreach flop [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$flop getMaster] getName] -> drive vt]} {
        continue
    }
    set name [$flop getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    odb::dbInst_destroy $flop
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    incr swapped
}
set plain_flops [get_cells -quiet -filter "ref_name =~ DFF*" *]
puts "scan swap: $swapped flops, [llength $plain_flops] without a scan twin"
if {[llength $plain_flops] > 0} {
    error "flops without a scan twin: [lrange [get_full_name $plain_flops] 0 9]"
}

# OUTLINE
# Frozen with the RTL. doc/floorplan.rst derives the numbers; the utilization that this
# netlist gives is only reported.
set die_width 264.978
set die_height 189.270
set margin 1.08
set core_llx $margin
set core_lly $margin
set core_urx [expr {$die_width - $margin}]
set core_ury [expr {$die_height - $margin}]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]

# TRACKS
# M1 and M3 sit on the cells' pin grid. M2 has seven tracks in every row, 45 nm from the rails
# and 36 nm apart, as the cells' FIRSTLASTPITCH rule wants.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# MONITOR KEEP-OUT
set monitor_x [expr {$die_width / 3.0}]
set monitor_y [expr {$die_height / 2.0}]
set keepout_half [expr {22.0 / 2 + 2.0}]
set keepout_llx [expr {$monitor_x - $keepout_half}]
set keepout_lly [expr {$monitor_y - $keepout_half}]
set keepout_urx [expr {$monitor_x + $keepout_half}]
set keepout_ury [expr {$monitor_y + $keepout_half}]
set keepout [list $keepout_llx $keepout_lly $keepout_urx $keepout_ury]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    create_obstruction -region $keepout -layer $layer
}
puts [format "keep-out: %.3f %.3f %.3f %.3f" {*}$keepout]

# MACROS BY ROLE
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set directory_ways {}
set microcode {}
foreach name [macros_of fakeram_256x128] {
    if {[string match *directory* $name]} {
        lappend directory_ways $name
    } else {
        lappend microcode $name
    }
}
set context_store [macros_of fakeregfile_64x64]
set line_buffers [macros_of fakeregfile_128x64]
foreach {role names count} [list directory $directory_ways 8 microcode $microcode 2 \
        "context store" $context_store 8 "line buffer" $line_buffers 4] {
    if {[llength $names] != $count} {
        error "expected $count $role macros, found [llength $names]: $names"
    }
}

# MACRO ROWS
# Macros come in facing pairs, MY then R0, so that both pin edges look into one channel.
set sram_width 16.72
set sram_height 84.0
set regfile_width 8.36
set channel 5.0
set sram_pair [expr {2 * $sram_width + $channel}]
set regfile_pair [expr {2 * $regfile_width + $channel}]

proc snap_down {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}
}
proc snap_up {value origin step} {
    expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}
}

# Pins are reached from the channel. The M5 track grid (48 nm from 12 nm) is set 4 nm outside
# each pin edge, and an M5 strip just inside the edge is obstructed: a via dropped onto a pin
# from inside the macro breaks M4 spacing to the macro's own supply pins, which end 48 nm
# inside the edge. Pairs cannot then abut, so they stand at least 72 nm apart, the M4 spacing
# that the deck wants between wide shapes such as the macros' obstructions.
proc place_pairs {names x y width channel} {
    foreach {left right} $names {
        set left_x [expr {[snap_up [expr {$x + 0.072 + $width}] 0.008 0.048] - $width}]
        set right_x [snap_up [expr {$left_x + $width + $channel}] 0.016 0.048]
        place_macro -macro_name $left -location [list $left_x $y] -orientation MY -exact
        place_macro -macro_name $right -location [list $right_x $y] -orientation R0 -exact
        set x [expr {$right_x + $width}]
    }
    return $x
}

# North row: microcode ends at the keep-out's west edge, the directory starts at its east edge.
# Bottom edges sit on the M4 track grid, so the macros' M4 pins lie on tracks.
set north_y [snap_down [expr {$core_ury - $sram_height}] 0.0 0.048]
set microcode_x [expr {$keepout_llx - $sram_pair - 0.2}]
set microcode_end [place_pairs $microcode $microcode_x $north_y $sram_width $channel]
set directory_end [place_pairs $directory_ways $keepout_urx $north_y $sram_width $channel]
if {$microcode_x < $core_llx || $microcode_end > $keepout_llx || $directory_end > $core_urx} {
    error [format "north row does not fit: microcode %.3f to %.3f, directory %.3f to %.3f, core %.3f to %.3f" \
        $microcode_x $microcode_end $keepout_urx $directory_end $core_llx $core_urx]
}

# South band: context store centred on the die, line buffers east of it, both on the core's bottom edge.
set south_y [snap_up $core_lly 0.0 0.048]
set context_x [expr {$die_width / 2.0 - 2 * $regfile_pair}]
set line_buffer_x [place_pairs $context_store $context_x $south_y $regfile_width $channel]
set south_end [place_pairs $line_buffers $line_buffer_x $south_y $regfile_width $channel]
if {$south_end > $core_urx} {
    error [format "south band does not fit: ends at %.3f, core ends at %.3f" $south_end $core_urx]
}

foreach name [concat $microcode $directory_ways $context_store $line_buffers] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set llx [expr {[$box xMin] / double($dbu)}]
    set urx [expr {[$box xMax] / double($dbu)}]
    set lly [expr {[$box yMin] / double($dbu)}]
    set ury [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "R0"} {
        create_obstruction -region [list [expr {$llx + 0.03}] $lly [expr {$llx + 0.28}] $ury] -layer M5
    } else {
        create_obstruction -region [list [expr {$urx - 0.28}] $lly [expr {$urx - 0.03}] $ury] -layer M5
    }
    puts [format "macro %-60s %s %8.3f %8.3f" $name [$inst getOrient] $llx $lly]
}

# ROWS UNDER THE KEEP-OUT
# tapcell cuts rows around macros only, so the rows under the monitor are split here, leaving
# no rails and no taps inside it.
set site_width 0.054
set cut_llx [expr {round([snap_down $keepout_llx $core_llx $site_width] * $dbu)}]
set cut_urx [expr {round([snap_up $keepout_urx $core_llx $site_width] * $dbu)}]
set cut_lly [expr {round($keepout_lly * $dbu)}]
set cut_ury [expr {round($keepout_ury * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $cut_lly || [$box yMin] >= $cut_ury} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set site_dbu [$site getWidth]
    set row_llx [$box xMin]
    set row_urx [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($cut_llx - $row_llx) / $site_dbu}]
    set east_sites [expr {($row_urx - $cut_urx) / $site_dbu}]
    odb::dbRow_create $block ${name}_west $site $row_llx $row_y $orient HORIZONTAL $west_sites $site_dbu
    odb::dbRow_create $block ${name}_east $site $cut_urx $row_y $orient HORIZONTAL $east_sites $site_dbu
}

# TAPS
# Rows are cut 2.5 um from each macro edge, so a 5 um channel holds no cells, and pieces too
# narrow for a tap go.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance 25 -halo_width_x 2.5 -halo_width_y 1.08 -row_min_width 5

# PINS
# Each bus lies in ascending bit order along its edge, from south to north or west to east.
proc port_bits {bus} {
    set names {}
    foreach port [get_ports $bus*] {
        set name [get_full_name $port]
        if {[regexp {^(.*)\[[0-9]+\]$} $name -> base] && $base eq $bus} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}

# Spreads the ports evenly over one stretch of an edge, each on the nearest free track
proc place_edge_pins {names edge layer from to} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set die_urx [expr {[$die xMax] / double($dbu)}]
    set die_ury [expr {[$die yMax] / double($dbu)}]
    set step [expr {($to - $from) / double([llength $names])}]
    set along [expr {$from + $step / 2.0}]
    foreach name $names {
        switch $edge {
            west  { set location [list 0.0 $along] }
            east  { set location [list $die_urx $along] }
            north { set location [list $along $die_ury] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set along [expr {$along + $step}]
    }
}

set xbar_in_pins [concat xbar_in_valid xbar_in_vc [port_bits xbar_in_flit] [port_bits xbar_in_credit] \
    xbar_link_up xbar_link_clear]
set xbar_out_pins [concat xbar_out_valid xbar_out_vc [port_bits xbar_out_flit] [port_bits xbar_out_credit]]
set mem_pins [concat mem_req_valid mem_req_ready [port_bits mem_req] [port_bits mem_wdata] \
    [port_bits mem_wmask] mem_rvalid [port_bits mem_rtag] mem_rbeat [port_bits mem_rdata] \
    mem_link_up mem_link_clear]
set north_pins [concat clk rst_n ring_clk ring_rst_n scan_en test_mode [port_bits scan_in] \
    [port_bits scan_out] ring_in_valid [port_bits ring_in_data] ring_out_valid [port_bits ring_out_data]]

set placed_pins [llength [concat $xbar_in_pins $xbar_out_pins $mem_pins $north_pins]]
if {$placed_pins != [llength [get_ports *]]} {
    error "pin lists hold $placed_pins of [llength [get_ports *]] ports"
}

# The memory port stays below the north row, whose macros would leave its pins a lane of 7 um.
place_edge_pins $xbar_in_pins west M4 $core_lly [expr {$die_height / 2.0}]
place_edge_pins $xbar_out_pins west M4 [expr {$die_height / 2.0}] $core_ury
place_edge_pins $mem_pins east M4 $core_lly $north_y
place_edge_pins $north_pins north M5 $keepout_llx $keepout_urx

# POWER GRID
source flow/pdn.tcl

# SPARE CELLS
source flow/spares.tcl

# CHECKS AND DATABASE
report_design_area
write_db $build/floorplan.odb
write_def $build/floorplan.def
