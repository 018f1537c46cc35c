source flow/eco_common.tcl

# TIMING BEFORE
# The router's extraction, as for the figures after. Sign-off's own figures come from its runs.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
read_spef -corner ss $build/eco_before.spef
read_spef -corner ff $build/eco_before.spef
report_worst_slack -max > $reports/eco_before.rpt
report_worst_slack -min >> $reports/eco_before.rpt
report_tns >> $reports/eco_before.rpt
report_checks -through [get_pins {u_pipeline.u_directory.wb_correct$_DFF_P_/QN}] -path_delay max -corner ss \
    >> $reports/eco_before.rpt

# SIGNALS OF THE CHANGE
# Every register keeps its RTL name, and each flop has only QN, which holds the complement of
# the register.
set correction_flop [find_inst {u_pipeline.u_directory.wb_correct$_DFF_P_}]
set correction_n [pin_net $correction_flop QN]

set read_data_flop [find_inst {u_ring.u_core_registers.read_data[4]$_DFFE_PP_}]
set read_data_next [pin_net $read_data_flop D]
set hold_mux [driver_of $read_data_next]
expect_master $hold_mux OAI22* "read_data\[4\]/D"

# The mux holds the register unless the read strobe is high: Y = (read & value) | (~read & old).
# Its B1 is the strobe's complement, from an inverter of the AND4 of the access handshake.
set read_strobe [driver_of [pin_net [driver_of [pin_net $hold_mux B1]] A]]
expect_master [driver_of [pin_net $hold_mux B1]] INV* "the read strobe's complement"
expect_master $read_strobe AND4* "the read strobe"
set read_nets [same_signal [pin_net $read_strobe Y]]

# The address registers' complements, from their QN
set address_n {}
for {set bit 0} {$bit < 8} {incr bit} {
    dict set address_n $bit [pin_net [find_inst "u_ring.u_node.request_address\[$bit\]\$_DFFE_PP_"] QN]
}

# DECODE BY FUNCTION
# A net's value for each of the 256 addresses, from the cells' Liberty functions and the
# address registers' QN. A cone that reaches any other source is no decode of the address.
set decode_values {}
proc address_values {net} {
    if {[dict exists $::decode_values $net]} {
        return [dict get $::decode_values $net]
    }
    dict for {bit address_net} $::address_n {
        if {$net eq $address_net} {
            set values {}
            for {set address 0} {$address < 256} {incr address} {
                lappend values [expr {!(($address >> $bit) & 1)}]
            }
            dict set ::decode_values $net $values
            return $values
        }
    }
    set inst [driver_of $net]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match TIE* $master] || [$inst isBlock]} {
        error "not an address decode"
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [[$iterm getMTerm] getName]
        }
    }
    set function [get_property [lindex [get_lib_pins */$master/$output] 0] function]
    set inputs {}
    foreach pin [lsort -unique [regexp -all -inline {[A-Z][A-Z0-9]*} $function]] {
        dict set inputs $pin [address_values [pin_net $inst $pin]]
    }
    set expression [string map {* " && " + " || "} [regsub -all {([A-Z][A-Z0-9]*)} $function {$v(\1)}]]
    set values {}
    for {set address 0} {$address < 256} {incr address} {
        dict for {pin pin_values} $inputs {
            set v($pin) [lindex $pin_values $address]
        }
        lappend values [expr $expression]
    }
    dict set ::decode_values $net $values
    return $values
}

# The decode of addresses 0 to 7 (bits 7 to 3 zero), searched among the nets up to four cells
# behind the address registers.
set upper_zero {}
for {set address 0} {$address < 256} {incr address} {
    lappend upper_zero [expr {$address < 8}]
}
set frontier [dict values $address_n]
set upper_zero_nets {}
for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [string match spare_* [$inst getName]] ||
                [string match SDFH* [[$inst getMaster] getName]] || [$inst isBlock]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set frontier [lsort -unique $next]
    foreach net $frontier {
        if {![catch {address_values $net} values] && $values eq $upper_zero} {
            lappend upper_zero_nets $net
        }
    }
}
set upper_zero_nets [lsort -unique $upper_zero_nets]
if {[llength $upper_zero_nets] == 0} {
    error "ECO: no net decodes address bits 7 to 3 as zero"
}

# The core reset as error_parked takes it: that register's next state is AOI21(~parked, ~report, rst).
set parked_next [driver_of [pin_net [find_inst {u_ring.u_core_registers.error_parked$_DFFE_PP_}] D]]
expect_master $parked_next AOI21* "error_parked/D"
set reset_nets [same_signal [pin_net $parked_next B]]

puts "ECO: [llength $read_nets] nets of the read strobe, [llength $upper_zero_nets] of the upper address\
    decode, [llength $reset_nets] of the core reset"

# CLUSTER CHOICE
# The logic cluster is the free one with the least summed distance to what its cells connect
# to: the read strobe, the upper address decode, the address registers 0 to 2, the read mux and
# its register, the core reset and the correction register. wb_correct is an x1 flop on a path
# with 164 ps of setup slack at sign-off, so the long wire to the logic hangs on a spare buffer
# of the free cluster nearest that flop.
proc signal_reach {nets point} {
    set reach 1e30
    foreach net $nets {
        set reach [expr {min($reach, [net_reach $net $point])}]
    }
    return $reach
}
set signals [list $read_nets $upper_zero_nets $reset_nets]
for {set bit 0} {$bit < 3} {incr bit} {
    lappend signals [same_signal [dict get $address_n $bit]]
}
set anchors [list [centre $hold_mux] [centre $read_data_flop] [centre $correction_flop]]
set best_cluster ""
set best_cost 1e30
set costs {}
foreach cluster [lsort [dict keys $clusters]] {
    if {![cluster_free $cluster]} {
        continue
    }
    set point [cluster_centre $cluster]
    set cost 0
    foreach anchor $anchors {
        set cost [expr {$cost + [distance $anchor $point]}]
    }
    foreach nets $signals {
        set cost [expr {$cost + [signal_reach $nets $point]}]
    }
    lappend costs [list $cluster $cost]
    if {$cost < $best_cost} {
        set best_cost $cost
        set best_cluster $cluster
    }
}
if {$best_cluster eq ""} {
    error "ECO: no free spare cluster"
}
set logic_point [cluster_centre $best_cluster]

# Spare buffers for long branches: the BUFx2 or BUFx4 of another free cluster nearest a point
set taken_buffers {}
proc take_buffer {point} {
    set best ""
    set nearest 1e30
    dict for {cluster cells} $::clusters {
        if {$cluster eq $::best_cluster || ![cluster_free $cluster]} {
            continue
        }
        foreach role {bufx2 bufx4} {
            set inst [dict get $cells $role]
            set this [distance [centre $inst] $point]
            if {![dict exists $::taken_buffers [$inst getName]] && $this < $nearest} {
                set nearest $this
                set best $inst
            }
        }
    }
    if {$best eq ""} {
        error "ECO: no free spare buffer"
    }
    dict set ::taken_buffers [$best getName] 1
    return $best
}

set out [open $reports/eco_clusters.rpt w]
foreach entry [lsort -real -index 1 $costs] {
    puts $out [format "%s %8.1f um" [lindex $entry 0] [microns [lindex $entry 1]]]
}
close $out
puts [format "ECO: logic in %s at (%.1f, %.1f), summed reach %.1f um" \
    $best_cluster {*}[lmap value $logic_point {microns $value}] [microns $best_cost]]

# TAPS
# A tap more than 20 um from the cluster hangs on a spare buffer beside its nearest pin, so that
# the long wire loads no existing net. The reset tree runs on x1 inverters with 177 ps of setup
# slack at the tap, which 75 um of wire took below zero.
set branch_limit [expr {20 * $dbu}]
proc nearest_pin {net point} {
    set best ""
    set nearest 1e30
    foreach iterm [$net getITerms] {
        set this [distance [centre [$iterm getInst]] $point]
        if {$this < $nearest} {
            set nearest $this
            set best [centre [$iterm getInst]]
        }
    }
    return $best
}
set read [low_tap $read_nets $logic_point "the read strobe"]
set upper_zero [low_tap $upper_zero_nets $logic_point "the upper address decode"]
set reset_net [low_tap $reset_nets $logic_point "the core reset"]
set address_0_n [low_tap [same_signal [dict get $address_n 0]] $logic_point "~request_address\[0\]"]
set address_1_n [low_tap [same_signal [dict get $address_n 1]] $logic_point "~request_address\[1\]"]
set address_2_n [low_tap [same_signal [dict get $address_n 2]] $logic_point "~request_address\[2\]"]
foreach net [list $correction_n $read_data_next] {
    if {[wire_level $net] > $top_level} {
        error "ECO: [$net getName] has wires above M4"
    }
}
set branch_buffers {}
foreach {name net} [list correction $correction_n reset $reset_net] {
    if {[net_reach $net $logic_point] > $branch_limit} {
        dict set branch_buffers $name [take_buffer [nearest_pin $net $logic_point]]
    }
}
foreach net [list $read $upper_zero $reset_net $address_0_n $address_1_n $address_2_n] {
    puts [format "ECO: tap %s, %.1f um from the cluster" [$net getName] [microns [net_reach $net $logic_point]]]
}

# SCAN CHAIN
# The chains are followed from scan_in over buffers and inverters. The new register joins the
# chain that passes nearest among those with the fewest flops, so that chains 0 to 14 stay within
# one flop of each other, ahead of the flop of that chain nearest the cluster whose SI net stays
# on M1 to M4. Its scan enable comes from the nearest such net of the scan enable's tree.
proc next_scan_pin {net chain} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set found [next_scan_pin [pin_net $inst Y] $chain]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}
set chain_flops {}
for {set chain 0} {$chain < 15} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {[set pin [next_scan_pin $net $chain]] ne ""} {
        lappend flops [$pin getInst]
        set net [pin_net [$pin getInst] QN]
    }
    dict set chain_flops $chain $flops
}
set shortest [tcl::mathfunc::min {*}[lmap flops [dict values $chain_flops] {llength $flops}]]
set next_flop ""
set nearest 1e30
dict for {chain flops} $chain_flops {
    if {[llength $flops] != $shortest} {
        continue
    }
    foreach flop [lrange $flops 1 end] {
        set this [distance [centre $flop] $logic_point]
        if {$this < $nearest && [wire_level [pin_net $flop SI]] <= $top_level} {
            set nearest $this
            set next_flop $flop
            set scan_chain $chain
        }
    }
}
puts [format "ECO: chain %d (%d flops), ahead of %s, %.1f um from the cluster" \
    $scan_chain $shortest [$next_flop getName] [microns $nearest]]
set scan_enable [low_tap [same_signal [pin_net $next_flop SE]] $logic_point "the scan enable"]

# ROUTING LAYERS
# The global router must see the edits to route the changed nets, so it starts here. Their
# routes are kept to M2 to M4, so that M5 to M9 and the vias above V3 keep their shapes.
set_routing_layers -signal M2-M4 -clock $clock_layers
global_route -start_incremental

# REWIRING
# The register:  corrected' = ~rst & (correction | (corrected & ~status_read))
# The read mux:  read_data[4]' = old | (status_read & corrected), since the old mux gives 0
#                for STATUS
#   near        = NAND2(read, upper_zero)                  ~(read & address[7:3] == 0)
#   low_zero    = NAND2(~address[2], ~address[0])          address[2] | address[0]
#   match       = NOR2(near, low_zero)
#   match_n     = INVx4(match)
#   status_read = AOI22(match_n, match_n, ~address[1], ~address[1])
#   kept        = NOR2(~corrected, status_read)
#   kept_n      = INVx2(kept)
#   next        = AOI21(~correction, kept_n, rst)          far taps through a spare buffer
#   corrected   = INVx2(~corrected)
#   read_next   = AO22(status_read, corrected, old, old)
set cells [dict get $clusters $best_cluster]
set flop [dict get $cells sdfh]
set touched {}
set cut {}

set used [concat $flop [dict values $branch_buffers]]
foreach role {nand2_0 nand2_1 nor2_0 invx4 aoi22 nor2_1 invx2_0 aoi21 invx2_1 ao22} {
    lappend used [dict get $cells $role]
}
# The spares and their tie nets are dont_touch, and the tie nets stay so for the cells left.
set tie_nets {}
foreach inst $used {
    $inst setDoNotTouch 0
    regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster
    dict set tie_nets $cluster [$block findNet ${cluster}_tie_lo]
}
foreach net [dict values $tie_nets] {
    $net setDoNotTouch 0
}
foreach inst $used {
    release $inst
}
foreach net [dict values $tie_nets] {
    $net setDoNotTouch 1
}

set corrected_n [new_net u_ring.u_core_registers.corrected_n]
set corrected [new_net u_ring.u_core_registers.corrected]
set status_read [new_net u_ring.u_core_registers.status_read]
set near [new_net eco_status_near]
set low_zero [new_net eco_status_low_zero]
set match [new_net eco_status_match]
set match_n [new_net eco_status_match_n]
set kept [new_net eco_corrected_kept]
set kept_n [new_net eco_corrected_kept_n]
set corrected_next [new_net eco_corrected_next]

# A tap beyond the limit reaches the logic through its buffer.
proc branch {name net} {
    if {![dict exists $::branch_buffers $name]} {
        return $net
    }
    set buffer [dict get $::branch_buffers $name]
    set far [new_net eco_${name}_buffered]
    wire $buffer A $net
    wire $buffer Y $far
    return $far
}
set correction_far [branch correction $correction_n]
set reset_far [branch reset $reset_net]
set read_next [new_net eco_read_data_4_next]


wire [dict get $cells nand2_0] A $read
wire [dict get $cells nand2_0] B $upper_zero
wire [dict get $cells nand2_0] Y $near

wire [dict get $cells nand2_1] A $address_2_n
wire [dict get $cells nand2_1] B $address_0_n
wire [dict get $cells nand2_1] Y $low_zero

wire [dict get $cells nor2_0] A $near
wire [dict get $cells nor2_0] B $low_zero
wire [dict get $cells nor2_0] Y $match

wire [dict get $cells invx4] A $match
wire [dict get $cells invx4] Y $match_n

wire [dict get $cells aoi22] A1 $match_n
wire [dict get $cells aoi22] A2 $match_n
wire [dict get $cells aoi22] B1 $address_1_n
wire [dict get $cells aoi22] B2 $address_1_n
wire [dict get $cells aoi22] Y $status_read

wire [dict get $cells nor2_1] A $corrected_n
wire [dict get $cells nor2_1] B $status_read
wire [dict get $cells nor2_1] Y $kept

wire [dict get $cells invx2_0] A $kept
wire [dict get $cells invx2_0] Y $kept_n

wire [dict get $cells aoi21] A1 $correction_far
wire [dict get $cells aoi21] A2 $kept_n
wire [dict get $cells aoi21] B $reset_far
wire [dict get $cells aoi21] Y $corrected_next

wire [dict get $cells invx2_1] A $corrected_n
wire [dict get $cells invx2_1] Y $corrected

wire [dict get $cells ao22] A1 $status_read
wire [dict get $cells ao22] A2 $corrected
wire [dict get $cells ao22] B1 $read_data_next
wire [dict get $cells ao22] B2 $read_data_next
wire [dict get $cells ao22] Y $read_next
wire $read_data_flop D $read_next

# The register goes into the chain ahead of the chosen flop.
set scan_net [pin_net $next_flop SI]
wire $flop D $corrected_next
wire $flop SE $scan_enable
wire $flop SI $scan_net
wire $flop QN $corrected_n
wire $next_flop SI $corrected_n

set out [open $reports/eco_cells.rpt w]
foreach inst $used {
    puts $out [format "%-22s %-20s (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
        {*}[lmap value [centre $inst] {microns $value}]]
}
close $out

# SCAN REPORT
# The stitching report of the start, with the chosen chain one flop longer.
set in [open $base/reports/scan_chains.rpt]
set out [open $reports/scan_chains.rpt w]
foreach line [split [string trimright [read $in] \n] \n] {
    if {[regexp {^chain\s+(\d+)\s+(\d+) flops(.*)$} $line -> chain length rest] && $chain == $scan_chain} {
        set line [format "chain %2d %6d flops%s" $chain [expr {$length + 1}] $rest]
    }
    puts $out $line
}
close $in
close $out

source flow/eco_finish.tcl
foreach pin [list [$flop getName]/D [$read_data_flop getName]/D [$next_flop getName]/SI] {
    report_checks -to [get_pins $pin] -path_delay max -corner ss -format full_clock_expanded >> $reports/eco_after.rpt
    report_checks -to [get_pins $pin] -path_delay min -corner ff -format full_clock_expanded >> $reports/eco_after.rpt
}
report_checks -through [get_pins [$correction_flop getName]/QN] -path_delay max -corner ss >> $reports/eco_after.rpt
report_worst_slack -max
report_worst_slack -min

# GDS
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/stream_gds.py $build/final.def $build/final.gds >@ stdout
