source flow/setup.tcl

set database [expr {[info exists ::env(HE_CHECK_DB)] ? $::env(HE_CHECK_DB) : "$build/final.odb"}]
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# PARASITICS
# The wires are extracted, written and read back for both corners, as in the finishing step.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $build/bus_plan.spef
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
file delete $spef

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# PLAN
# A bus runs from its source through its stations to its end. Each stage names ports, registers
# or macro pins, with * for an index and an optional bit range. The first group of a stage is
# its register. Later groups are buffers beside it, which may be loaded from it instead of from
# the stage before. The end "endpoints" stands for every register that the last station reaches.
set plan {
    writeback 256 {
        {ports xbar_in_flit[64:319]}
        {registers u_front.u_inbound.in_flit_q[64:319] u_front.u_inbound.u_response_fifo.g_entry[*].value_q[64:319]}
        {registers u_front.u_writeback.first_data_q}
        {registers u_front.u_writeback.second_data_q}
        {registers u_front.u_memory_port.g_slot[*].data_q}
        {registers u_front.u_memory_port.wdata_q}
        {ports mem_wdata}
    }
    writeback_address 40 {
        {ports xbar_in_flit[22:61]}
        {registers u_front.u_inbound.in_flit_q[22:61] u_front.u_inbound.u_response_fifo.g_entry[*].value_q[22:61]}
        {registers u_front.u_writeback.first_address_q}
        {registers u_front.u_writeback.second_address_q}
        {registers u_front.u_memory_port.slot_address_q[*]}
        {registers u_front.u_memory_port.req_q[0:39]}
        {ports mem_req[0:39]}
    }
    read_return 256 {
        {ports mem_rdata}
        {registers u_front.u_memory_port.fill_data_q}
        {pins u_front.u_line_buffer.g_lane[*].u_lane.u_macro/wdata_in}
    }
    line_fill 256 {
        {ports xbar_in_flit[64:319]}
        {registers u_front.u_inbound.in_flit_q[64:319] u_front.u_inbound.u_response_fifo.g_entry[*].value_q[64:319]}
        {pins u_front.u_line_buffer.g_lane[*].u_lane.u_macro/wdata_in}
    }
    lookup 40 {
        {ports xbar_in_flit[22:61]}
        {registers u_front.u_inbound.in_flit_q[22:61] u_front.u_inbound.u_request_fifo.g_entry[*].value_q[22:61]
            u_front.u_inbound.u_response_fifo.g_entry[*].value_q[22:61]}
        {registers u_front.u_dispatcher.look_request_address_q u_front.u_dispatcher.look_response_address_q}
        {endpoints}
    }
    request_header 64 {
        {ports xbar_in_flit[0:63]}
        {registers u_front.u_inbound.in_flit_q[0:63] u_front.u_inbound.u_request_fifo.g_entry[*].value_q[0:63]
            u_front.u_inbound.u_response_fifo.g_entry[*].value_q[0:63]}
        {pins u_pipeline.u_context_store.u_header.u_macro/wdata_in}
    }
    directory_read 128 {
        {pins u_pipeline.u_directory.g_way[*].u_way.u_macro/rd_out}
        {registers u_pipeline.u_directory.wb_word}
    }
    directory_write 128 {
        {registers u_pipeline.u_execute.ex_b u_pipeline.u_execute.ex_a u_pipeline.u_execute.ex_c_owner
            u_pipeline.u_execute.ex_c_state u_pipeline.u_directory.wb_word u_pipeline.u_directory.wb_syndrome
            u_ring.u_core_registers.inject_a u_ring.u_core_registers.inject_b}
        {pins u_pipeline.u_directory.g_way[*].u_way.u_macro/wd_in}
    }
    result_write 64 {
        {registers u_pipeline.u_directory.wb_word u_pipeline.u_execute.wb_result}
        {pins u_pipeline.u_context_store.g_register[*].u_bank.u_macro/wdata_in}
    }
    result_bypass 64 {
        {registers u_pipeline.u_directory.wb_word u_pipeline.u_execute.wb_result}
        {registers u_pipeline.u_execute.last_data u_pipeline.u_execute.last_second_data}
    }
    microcode_fetch 64 {
        {pins u_pipeline.u_fetch.g_bank[*].u_bank.u_macro/rd_out}
        {registers u_pipeline.u_execute.id_instruction}
    }
    lock_address 40 {
        {registers u_pipeline.u_execute.ex_a[0:39]}
        {registers u_front.u_lock_table.g_address[48:51].value_q}
    }
    line_word_write 64 {
        {registers u_pipeline.u_execute.ex_a}
        {pins u_front.u_line_buffer.g_lane[*].u_lane.u_macro/wdata_in}
    }
    line_word_read 64 {
        {pins u_front.u_line_buffer.g_lane[*].u_lane.u_macro/rdata_out}
        {registers u_pipeline.u_execute.wb_result}
    }
    memory_write 256 {
        {pins u_front.u_line_buffer.g_lane[*].u_lane.u_macro/rdata_out}
        {registers u_front.u_memory_port.g_slot[*].data_q}
    }
    outbound_data 256 {
        {pins u_front.u_line_buffer.g_lane[*].u_lane.u_macro/rdata_out}
        {registers u_front.u_outbound.out_payload_q}
        {ports xbar_out_flit[64:319]}
    }
    send_header 64 {
        {registers u_pipeline.u_execute.ex_a u_pipeline.u_execute.ex_b u_pipeline.u_execute.ex_aux u_pipeline.u_execute.ex_ctx
            u_pipeline.u_execute.ex_send_with_data}
        {registers u_front.u_outbound.g_queue[*].g_slot[*].header_q}
        {registers u_front.u_outbound.out_header_q u_front.u_outbound.launch_header_q}
        {ports xbar_out_flit[0:63]}
    }
}

set allowed_layers {M2 M3 M4 M5 M6 M7}

# OBJECTS OF A STAGE
# A name pattern becomes a regular expression. Each index given as a range must lie in it, and a
# pattern without the bit index matches every bit.
proc matching {names text} {
    set ranges {}
    set expression ^
    while {[regexp {^([^\[]*)\[([^\]]*)\](.*)$} $text -> literal index text]} {
        append expression [string map {. \\.} $literal]
        if {[regexp {^(\d+):(\d+)$} $index -> low high]} {
            append expression {\[(\d+)\]}
            lappend ranges [list $low $high]
        } else {
            append expression {\[\d+\]}
        }
    }
    append expression [string map {. \\.} $text] {(?:\[\d+\])?$}

    set found {}
    foreach name $names {
        set match [regexp -inline $expression $name]
        if {$match eq ""} {
            continue
        }
        set inside 1
        foreach range $ranges index [lrange $match 1 end] {
            if {$index < [lindex $range 0] || $index > [lindex $range 1]} {
                set inside 0
            }
        }
        if {$inside} {
            lappend found $name
        }
    }
    return $found
}

set register_names {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    regsub {\$_.*$} $name {} bare
    dict lappend register_names $bare $name
}
set port_names [lmap port [all_outputs] {get_full_name $port}]
lappend port_names {*}[lmap port [all_inputs] {get_full_name $port}]

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

# Returns the launch objects, the pins that drive the bus and the pins that capture it, per group.
proc stage_objects {stage} {
    global register_names port_names
    set kind [lindex $stage 0]
    set groups {}
    foreach text [lrange $stage 1 end] {
        set launch {}
        set outputs {}
        set captures {}
        switch $kind {
            ports {
                foreach name [matching $port_names $text] {
                    set port [get_ports [escaped $name]]
                    lappend launch $port
                    lappend outputs $port
                    lappend captures $port
                }
            }
            registers {
                foreach bare [matching [dict keys $register_names] $text] {
                    foreach name [dict get $register_names $bare] {
                        set cell [get_cells [escaped $name]]
                        lappend launch $cell
                        lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
                        lappend captures {*}[get_pins -of_objects $cell -filter "name == D"]
                    }
                }
            }
            pins {
                lassign [split $text /] instance bus
                set cells [get_cells -quiet [regsub -all {\[[^\]]*\]} $instance *]]
                set names [matching [lmap cell $cells {get_full_name $cell}] $instance]
                foreach cell $cells {
                    if {[get_full_name $cell] ni $names} {
                        continue
                    }
                    lappend launch $cell
                    foreach pin [get_pins -of_objects $cell] {
                        if {[regexp "/$bus\\\[\\d+\\\]\$" [get_full_name $pin]]} {
                            lappend outputs $pin
                            lappend captures $pin
                        }
                    }
                }
            }
        }
        lappend groups [list $launch $outputs $captures]
    }
    return $groups
}

proc owner {pin} {
    if {[get_property $pin is_port]} {
        return [get_full_name $pin]
    }
    return [get_full_name [get_cells -of_objects $pin]]
}

proc location {pin} {
    global block dbu
    if {[get_property $pin is_port]} {
        set box [[$block findBTerm [get_full_name $pin]] getBBox]
    } else {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Routed length per layer of a net, in um
proc layer_lengths {net} {
    global dbu
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
        }
    }
    dict map {layer length} $lengths {expr {$length / $dbu}}
}

# MEASUREMENT
set passed 0
set failed 0
set table {}
foreach {bus width stages} $plan {
    set objects [lmap stage $stages {stage_objects $stage}]
    set planned 0
    foreach stage [lrange $stages 1 end] {
        if {[lindex $stage 0] eq "registers"} {
            incr planned
        }
    }

    set stations 0
    set in_series 1
    set faults {}
    set slack ""
    set worst_path ""
    set layers {}
    set repeaters {}
    set hold_buffers 0
    set xs {}
    set ys {}
    for {set hop 1} {$hop < [llength $stages]} {incr hop} {
        set before [lindex $objects [expr {$hop - 1}]]
        set launch {}
        set outputs {}
        set accepted {}
        foreach group $before {
            lappend launch {*}[lindex $group 0]
            lappend outputs {*}[lindex $group 1]
            foreach pin [lindex $group 1] {
                dict set accepted [owner $pin] 1
            }
        }
        set kind [lindex $stages $hop 0]

        # Every capture pin must be fed from the stage before, and a buffer may also be fed from the
        # register of its own stage.
        if {$kind eq "endpoints"} {
            set captures [get_fanout -from $outputs -endpoints_only]
        } else {
            set captures {}
            set groups [lindex $objects $hop]
            set linked 1
            foreach group $groups text [lrange [lindex $stages $hop] 1 end] {
                set group_captures [lindex $group 2]
                if {[llength $group_captures] == 0 || [llength $group_captures] % $width != 0} {
                    lappend faults "$text has [llength $group_captures] bits"
                    set linked 0
                }
                set own $accepted
                if {$text ne [lindex $stages $hop 1]} {
                    foreach pin [lindex $groups 0 1] {
                        dict set own [owner $pin] 1
                    }
                }
                # A bit held constant (no start but itself) carries nothing and is passed over.
                set unfed 0
                foreach pin $group_captures {
                    set starts [lmap start [get_fanin -to $pin -startpoints_only] {
                        expr {[owner $start] eq [owner $pin] ? [continue] : [owner $start]}
                    }]
                    set fed [expr {[llength $starts] == 0}]
                    foreach start $starts {
                        if {[dict exists $own $start]} {
                            set fed 1
                            break
                        }
                    }
                    if {!$fed} {
                        incr unfed
                    }
                }
                if {$unfed > 0} {
                    lappend faults "$unfed bits of $text not fed from the stage before"
                    set linked 0
                }
                lappend captures {*}$group_captures
            }
            set in_series [expr {$in_series && $linked}]
            if {$kind eq "registers" && $in_series} {
                incr stations
            }
        }
        if {[llength $captures] == 0} {
            lappend faults "hop $hop captures nothing"
            continue
        }

        # Worst setup path of the hop at the slow corner
        foreach path [find_timing_paths -from $launch -to $captures -path_delay max -corner ss -group_path_count 1] {
            set path_slack [get_property $path slack]
            if {$slack eq "" || $path_slack < $slack} {
                set slack $path_slack
                set worst_path "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
            }
        }

        # Wires and repeaters between the two stages
        set forward {}
        foreach pin [get_fanout -from $outputs] {
            dict set forward [get_full_name $pin] 1
        }
        set nets {}
        foreach pin [get_fanin -to $captures] {
            if {![dict exists $forward [get_full_name $pin]] || [get_property $pin is_port]} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                dict set nets [get_full_name $net] $net
            }
            set cell [get_cells -of_objects $pin]
            # Synthesis names its cells _N_, so any other buffer or inverter was put in by the layout.
            set name [get_full_name $cell]
            if {[regexp {^(BUF|HB|INV|CKINV)} [get_property $cell ref_name]] && ![regexp {^_\d+_$} $name]
                && ![dict exists $repeaters $name]} {
                dict set repeaters $name 1
                incr hold_buffers [string match hold* $name]
            }
        }
        dict for {name net} $nets {
            dict for {layer length} [layer_lengths [sta::sta_to_db_net $net]] {
                if {![dict exists $layers $layer]} {
                    dict set layers $layer 0.0
                }
                dict set layers $layer [expr {[dict get $layers $layer] + $length}]
            }
        }

        foreach pin [concat $outputs $captures] {
            lassign [location $pin] x y
            lappend xs $x
            lappend ys $y
        }
    }

    # RESULT
    # Seen to fail on a copy of the routed database in which bit 0 of station 2 was bypassed and
    # its net routed again on M8 and M9. The write-back bus then had 3 of 5 stations in series.
    set extent_x 0.0
    set extent_y 0.0
    if {[llength $xs] > 0} {
        set extent_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set extent_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
    set outside [lmap layer [dict keys $layers] {expr {$layer in $allowed_layers ? [continue] : $layer}}]
    if {$slack eq ""} {
        lappend faults "no timed path"
    } elseif {$slack < 0} {
        lappend faults [format "setup slack %.1f ps" $slack]
    }
    if {[dict size $layers] == 0} {
        lappend faults "no routed wire"
    }
    if {[llength $outside] > 0} {
        lappend faults "wires on $outside"
    }
    if {$stations != $planned} {
        lappend faults "$stations stations in series, $planned planned"
    }
    set total [tcl::mathop::+ 0.0 {*}[dict values $layers]]
    set shares [lmap layer [lsort [dict keys $layers]] {
        format "%s %.0f%%" $layer [expr {100.0 * [dict get $layers $layer] / max($total, 1e-9)}]
    }]

    set ok [expr {[llength $faults] == 0}]
    incr [expr {$ok ? "passed" : "failed"}]
    set slack_text [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
    puts [format "%s %s: %d bits, %d of %d stations, extent %.0f x %.0f um, %.0f um of wire (%s), %d repeaters (%d for hold), worst setup slack %s ps (%s)%s" \
        [expr {$ok ? "PASS" : "FAIL"}] $bus $width $stations $planned $extent_x $extent_y $total [join $shares {, }] \
        [dict size $repeaters] $hold_buffers $slack_text $worst_path [expr {$ok ? "" : "; [join $faults {; }]"}]]
    lappend table [list $bus $width $stations [format "%.0f x %.0f" $extent_x $extent_y] [join $shares {, }] \
        [format %.0f $total] "[dict size $repeaters] ($hold_buffers)" $slack_text]
}

# TABLE FOR THE BUS PLAN
if {[catch {exec git describe --always --dirty} commit]} {
    set commit "an unknown commit"
}
set report [open $reports/bus_plan.rpt w]
puts $report "Measured on $database ([clock format [file mtime $database] -format {%Y-%m-%d %H:%M} -gmt 1] UTC), repository at $commit.\n"
puts $report ".. list-table::\n   :header-rows: 1\n"
foreach row [concat [list {bus bits stations {extent (um)} layers {wire (um)} {repeaters (hold)} {slack (ps)}}] $table] {
    puts $report "   * - [lindex $row 0]"
    foreach cell [lrange $row 1 end] {
        puts $report "     - $cell"
    }
}
close $report

puts "$passed passed, $failed failed"
if {$failed > 0 || $passed == 0} {
    exit 1
}
