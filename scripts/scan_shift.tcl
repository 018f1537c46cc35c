# CELL MODELS
# Each standard cell becomes a zero-delay module written from its Liberty function. Flops update
# with nonblocking assignments, so a register whose clock passes more buffers than its neighbour
# still samples the neighbour's old value.
proc verilog_expression {function} {
    string map {! ~ * & + | \" ""} $function
}

proc read_cells {liberty} {
    set pattern {^\s*(cell|pin|ff|latch|statetable)\s*\(|^\s*(direction|function|state_function|clocked_on|next_state|data_in|enable|clear|preset|clock_gating_integrated_cell|clock_gate_enable_pin|clock_gate_test_pin|clock_gate_clock_pin)\s*:}
    set lines [split [exec zcat -f $liberty | grep -E $pattern] \n]
    set cells {}
    set cell ""
    foreach line $lines {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
            dict set cells $cell {pins {} state {}}
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            dict set cells $cell pins $pin {}
        } elseif {[regexp {^\s*(ff|latch)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)} $line -> kind node inverse]} {
            dict set cells $cell state [list kind $kind node $node inverse $inverse]
        } elseif {[regexp {^\s*statetable\s*\(\s*"[^"]*"\s*,\s*"(\w+)"} $line -> node]} {
            dict set cells $cell state [list kind table node $node]
        } elseif {[regexp {^\s*(\w+)\s*:\s*([^;]*)} $line -> name value]} {
            set value [string trim $value " \""]
            if {$name in {direction function state_function}} {
                dict set cells $cell pins $pin $name $value
            } elseif {$name in {clock_gate_enable_pin clock_gate_test_pin clock_gate_clock_pin}} {
                dict set cells $cell gate $name $pin
            } elseif {$name eq "clock_gating_integrated_cell"} {
                dict set cells $cell gating $value
            } else {
                dict set cells $cell state $name $value
            }
        }
    }
    return $cells
}

proc cell_module {name cell} {
    set ports {}
    set outputs {}
    set body {}
    dict for {pin attributes} [dict get $cell pins] {
        set direction [expr {[dict exists $attributes direction] ? [dict get $attributes direction] : ""}]
        if {$direction in {input output}} {
            lappend ports "$direction $pin"
        }
        foreach key {function state_function} {
            if {$direction eq "output" && [dict exists $attributes $key]} {
                lappend outputs "  assign $pin = [verilog_expression [dict get $attributes $key]];"
            }
        }
    }

    set state [dict get $cell state]
    if {[dict size $state] > 0} {
        set kind [dict get $state kind]
        if {[dict exists $state clear] || [dict exists $state preset]} {
            return ""
        }
        if {$kind eq "ff"} {
            set node [dict get $state node]
            set clock [dict get $state clocked_on]
            set edge [expr {[string index $clock 0] eq "!" ? "negedge" : "posedge"}]
            lappend body "  reg $node;" "  wire [dict get $state inverse] = ~$node;"
            lappend body "  always @($edge [string trimleft $clock !]) $node <= [verilog_expression [dict get $state next_state]];"
        } elseif {$kind eq "latch"} {
            set node [dict get $state node]
            set data [verilog_expression [dict get $state data_in]]
            set enable [verilog_expression [dict get $state enable]]
            lappend body "  reg $node;" "  wire [dict get $state inverse] = ~$node;"
            lappend body "  always @* if ($enable) $node <= $data;"
        } elseif {[dict exists $cell gating] && [dict get $cell gating] eq "latch_posedge_precontrol"} {
            # In the integrated clock gate the enable latch is open while the clock is low.
            set clock [dict get $cell gate clock_gate_clock_pin]
            set enable [dict get $cell gate clock_gate_enable_pin]
            set test [dict get $cell gate clock_gate_test_pin]
            set node [dict get $state node]
            lappend body "  reg $node;"
            lappend body "  always @* if (!$clock) $node <= $enable | $test;"
        } else {
            return ""
        }
    }
    return "module $name ([join [lmap port $ports {lindex $port 1}] {, }]);\n[join [lmap port $ports {string cat "  " $port ";"}] \n]\n[join [concat $body $outputs] \n]\nendmodule\n"
}

proc write_models {output libraries} {
    set written {}
    set skipped {}
    set file [open $output w]
    foreach liberty $libraries {
        dict for {name cell} [read_cells $liberty] {
            if {[dict exists $written $name]} {
                continue
            }
            set text [cell_module $name $cell]
            if {$text eq ""} {
                lappend skipped $name
                continue
            }
            puts $file $text
            dict set written $name 1
        }
    }
    close $file
    puts "[dict size $written] cell models in $output; left out (asynchronous set or clear): [llength $skipped]"
    if {[dict size $written] == 0} {
        exit 1
    }
}

# SCAN CHAINS
# Each chain is followed through the netlist from scan_in[c] over buffers, inverters and the SI
# to QN hops of its flops to the net of scan_out[c].
proc read_netlist {netlist} {
    global loads pins_of cell_of assigned
    set file [open $netlist]
    set text [read $file]
    close $file
    foreach statement [split $text ";"] {
        if {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$} $statement -> left right]} {
            set assigned($left) $right
            continue
        }
        if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> cell instance body]} {
            continue
        }
        set cell_of($instance) $cell
        foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
            set net [string trim $net]
            dict set pins_of($instance) $pin $net
            lappend loads($net) [list $instance $pin]
        }
    }
}

# The next SI pin, or the end net, behind a net and any buffers or inverters, with the
# inversions on the way
proc next_in_chain {net end} {
    global loads pins_of cell_of
    if {$net eq $end} {
        return [list end "" 0]
    }
    if {![info exists loads($net)]} {
        return ""
    }
    foreach load $loads($net) {
        lassign $load instance pin
        if {$pin eq "SI" && [string match SDFH* $cell_of($instance)]} {
            return [list flop $instance 0]
        }
    }
    foreach load $loads($net) {
        lassign $load instance pin
        if {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $cell_of($instance)]} {
            set found [next_in_chain [dict get $pins_of($instance) Y] $end]
            if {$found ne ""} {
                set inverted [expr {[lindex $found 2] ^ [string match *INV* $cell_of($instance)]}]
                return [lreplace $found 2 2 $inverted]
            }
        }
    }
    return ""
}

proc trace_chains {netlist report output} {
    global assigned pins_of cell_of
    read_netlist $netlist

    set reported {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^chain\s+(\d+)\s+(\d+) flops} $line -> chain length]} {
            dict set reported $chain $length
        }
    }
    close $file

    # Spare flops are on no chain until an ECO takes one, which moves its D off the tie net.
    set scan_flops 0
    foreach instance [array names cell_of] {
        if {![string match SDFH* $cell_of($instance)]} {
            continue
        }
        set spare [expr {[string match spare_* $instance] &&
            [string match spare_*_tie_lo [dict get $pins_of($instance) D]]}]
        incr scan_flops [expr {!$spare}]
    }
    set lengths {}
    set inversions {}
    set failed 0
    for {set chain 0} {$chain < 16} {incr chain} {
        set end "scan_out\[$chain\]"
        if {[info exists assigned($end)]} {
            set end $assigned($end)
        }
        set net "scan_in\[$chain\]"
        set length 0
        set inverted 0
        while {1} {
            set found [next_in_chain $net $end]
            if {$found eq "" || [lindex $found 0] eq "end" || $length > $scan_flops} {
                break
            }
            lassign $found kind flop hop_inverted
            set inverted [expr {$inverted ^ $hop_inverted ^ 1}]
            incr length
            set net [dict get $pins_of($flop) QN]
        }
        if {$found ne ""} {
            set inverted [expr {$inverted ^ [lindex $found 2]}]
        }
        set stitched [expr {[dict exists $reported $chain] ? [dict get $reported $chain] : "none"}]
        set ok [expr {$found ne "" && $length > 0 && $length == $stitched}]
        puts [format "chain %2d: %4d flops in the netlist, %4s in the scan report, %s, %s" $chain $length $stitched \
            [expr {$inverted ? "inverting" : "not inverting"}] [expr {$ok ? "traced" : "FAILED"}]]
        if {!$ok} {
            incr failed
        }
        lappend lengths $length
        lappend inversions $inverted
    }
    if {[tcl::mathop::+ {*}$lengths] != $scan_flops} {
        puts "FAILED: [tcl::mathop::+ {*}$lengths] flops on chains, $scan_flops scan flops in the netlist"
        incr failed
    }
    if {$failed > 0} {
        exit 1
    }

    set file [open $output w]
    puts $file "localparam int CHAINS = 16;"
    puts $file "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
    puts $file "localparam bit INVERTED \[CHAINS\] = '{[join $inversions {, }]};"
    close $file
}

set arguments [lassign $argv command]
switch $command {
    models {
        write_models [lindex $arguments 0] [lrange $arguments 1 end]
    }
    chains {
        trace_chains {*}$arguments
    }
    default {
        puts stderr "usage: scan_shift.tcl models OUTPUT LIBERTY... | chains NETLIST REPORT OUTPUT"
        exit 2
    }
}
