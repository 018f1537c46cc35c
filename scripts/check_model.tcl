source flow/setup.tcl

set views $build/views
set side $::env(HE_SIDE)
set figures_file $::env(HE_FIGURES)

# The model and the block are timed from the same netlist, parasitics and corner, so they may
# differ only by the interpolation of the model's output tables at the SDC's load, which falls
# between two of their load points, and by the tables' rounding to 0.01 ps. 2 ps covers that,
# and is far under the 25 ps of a port driver counted into the model or the 300 ps between
# the corners' clock to output that a fast model written with the slow corner loaded shows.
set tolerance 2.0

set groups {
    xbar_in_*   {xbar_in_*}
    xbar_out_*  {xbar_out_*}
    xbar_link_* {xbar_link_*}
    mem_*       {mem_*}
    ring_*      {ring_in_* ring_out_*}
    scan_*      {scan_*}
    resets      {rst_n ring_rst_n}
}

# PORT FIGURES
# Each figure counts from the rising edge of the port's clock at its clock port, without the
# clock uncertainty, which the model leaves to the hub: setup and hold at an input, and the
# latest and earliest clock to output at an output. A port held constant or reached by no
# clocked path has none, and "-" stands for a check that the port does not have.
proc port_figures {} {
    set figures {}
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction ni {input output} || [llength [get_property $port clocks]] > 0} {
            continue
        }
        set domains [get_property $port clock_domains]
        if {[llength $domains] != 1} {
            continue
        }
        set clock [lindex $domains 0]
        if {$direction eq "input"} {
            set setup [get_property $port required_max]
            set hold [get_property $port required_min]
            set first [expr {$setup in {INF -INF} ? "-" : [get_property $clock period] - $setup}]
            set second [expr {$hold in {INF -INF} ? "-" : $hold}]
        } else {
            set late [lmap edge {rise fall} {get_property $port arrival_max_$edge}]
            set early [lmap edge {rise fall} {get_property $port arrival_min_$edge}]
            set first [expr {"-INF" in $late ? "-" : max([lindex $late 0], [lindex $late 1])}]
            set second [expr {"INF" in $early ? "-" : min([lindex $early 0], [lindex $early 1])}]
        }
        if {$first eq "-" && $second eq "-"} {
            continue
        }
        dict set figures [get_full_name $port] [list $direction [get_name $clock] $first $second]
    }
    return $figures
}

if {$side eq "block"} {
    # THE BLOCK
    # Its own netlist and parasitics from the views, with the mode's SDC as the model had it.
    read_verilog $views/$design.v
    link_design $design
    set ::clock_tree_built 1
    set port_drivers 0
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    read_spef -corner $corners $views/${design}_$corners.spef
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]

    # A Liberty arc has no form for set_max_delay -ignore_clock_latency, so the model times the
    # reset pins as clocked inputs. The block is timed the same way here; the bound itself stays
    # in the mode's SDC.
    unset_path_exceptions -setup -from [all_inputs]

    set out [open $figures_file w]
    foreach clock [all_clocks] {
        puts $out [join [list clock [get_name $clock] [get_property $clock period] [get_full_name [get_property $clock sources]]] \t]
    }
    set figures [port_figures]
    # The SDC's load goes with each output, for the model's ports.
    dict for {name figure} $figures {
        set load [expr {[lindex $figure 0] eq "output" ? 1e15 * [sta::port_ext_pin_cap [get_ports $name] max] : 0}]
        puts $out [join [concat port [list $name] $figure [format %.4f $load]] \t]
    }
    close $out
    puts "wrote the figures of [dict size $figures] ports to $figures_file"
    exit 0
}

# THE MODEL
# One instance of the model, with every pin on a port of its own. The ports come from the
# abstract, so that the link also shows where the abstract and the model disagree on pins.
set model $::env(HE_MODEL)
set report_file $::env(HE_REPORT)
read_lef $views/$design.lef
read_liberty -corner $corners $model

set buses {}
foreach mterm [[[ord::get_db] findMaster $design] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
        dict set directions $base $direction
    } else {
        dict set buses $name {}
        dict set directions $name $direction
    }
}
set wrapper $build/model_check/[file tail [file rootname $report_file]].v
file mkdir [file dirname $wrapper]
set out [open $wrapper w]
puts $out "module ${design}_check ([join [dict keys $buses] {, }]);"
dict for {name bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $out "  [dict get $directions $name] $range$name;"
}
puts $out "  $design u_block ([join [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design ${design}_check

# Clocks, port clocks and loads as the block's figures give them.
set block_figures {}
set input [open $figures_file]
foreach line [split [read $input] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        clock {
            lassign $fields - name period source
            create_clock -name $name -period $period [get_ports $source]
        }
        port {
            dict set block_figures [lindex $fields 1] [lrange $fields 2 end]
        }
    }
}
close $input
set_propagated_clock [all_clocks]

# The hub's sign-off derates every cell's delays by the specification's 5% OCV, the model's
# clock-to-output arcs among them, which are written without the block's derates. Its setup
# and hold arcs carry the block's derates already, and a delay derate does not reach a check.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05

dict for {name figure} $block_figures {
    lassign $figure direction clock - - load
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $name]
    } else {
        set_output_delay 0 -clock $clock [get_ports $name]
        set_load $load [get_ports $name]
    }
}
set model_figures [port_figures]

# COMPARISON
# Each port's figures against the block's, then the worst of each group: the largest setup,
# hold and latest output, and the smallest earliest output.
set faults {}
set table {}
set checks {input {setup hold max max} output {{clock to output, latest} {clock to output, earliest} max min}}
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $block_figures] [dict keys $model_figures]]]] {
    set group ""
    foreach {label patterns} $groups {
        foreach pattern $patterns {
            if {$group eq "" && [string match $pattern $name]} {
                set group $label
            }
        }
    }
    if {$group eq ""} {
        lappend faults "$name: in no port group"
        continue
    }
    foreach {source figures} [list block $block_figures model $model_figures] {
        set ${source}_row [expr {[dict exists $figures $name] ? [dict get $figures $name] : {- - - -}}]
    }
    set direction [expr {[lindex $block_row 0] ne "-" ? [lindex $block_row 0] : [lindex $model_row 0]}]
    lassign [dict get $checks $direction] first_check second_check first_worst second_worst
    foreach index {2 3} check [list $first_check $second_check] worst [list $first_worst $second_worst] {
        set block_value [lindex $block_row $index]
        set model_value [lindex $model_row $index]
        if {$block_value eq "-" && $model_value eq "-"} {
            continue
        }
        if {$block_value eq "-" || $model_value eq "-"} {
            lappend faults "$name: $check is $model_value in the model and $block_value in the block"
            continue
        }
        set difference [expr {$model_value - $block_value}]
        if {abs($difference) > $tolerance} {
            lappend faults [format "%s: %s %.2f ps in the model, %.2f ps in the block" $name $check $model_value $block_value]
        }
        set key [list $group $check]
        if {![dict exists $table $key]} {
            dict set table $key [list $model_value $block_value $difference 0]
        }
        lassign [dict get $table $key] model_worst block_worst largest count
        dict set table $key [list [tcl::mathfunc::$worst $model_worst $model_value] \
            [tcl::mathfunc::$worst $block_worst $block_value] \
            [expr {abs($difference) > abs($largest) ? $difference : $largest}] [incr count]]
    }
}

# REPORT
set out [open $report_file w]
puts $out "Model $model against the block's netlist and parasitics at $corners, tolerance $tolerance ps.\n"
puts $out ".. list-table::\n   :header-rows: 1\n"
set rows [list [list {port group} check ports {model (ps)} {block (ps)} {largest difference (ps)}]]
foreach {group patterns} $groups {
    foreach check {setup hold {clock to output, latest} {clock to output, earliest}} {
        if {[dict exists $table [list $group $check]]} {
            lassign [dict get $table [list $group $check]] model_worst block_worst largest count
            lappend rows [list $group $check $count [format %.1f $model_worst] [format %.1f $block_worst] [format %+.2f $largest]]
        }
    }
}
foreach row $rows {
    puts $out "   * - [lindex $row 0]"
    foreach cell [lrange $row 1 end] {
        puts $out "     - $cell"
    }
}
puts $out ""
foreach fault $faults {
    puts $out "FAIL $fault"
}
close $out
foreach row $rows {
    puts [format "%-12s %-28s %6s %10s %10s %10s" {*}$row]
}
foreach fault [lrange $faults 0 19] {
    puts "FAIL $fault"
}
puts "[dict size $block_figures] ports of the block, [dict size $model_figures] of the model, [llength $faults] beyond $tolerance ps or unmatched"
if {[llength $faults] > 0 || [dict size $block_figures] == 0} {
    exit 1
}
