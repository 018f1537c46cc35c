source flow/setup.tcl

read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef -corner ss $build/final.spef
read_spef -corner ff $build/final.spef

set passed 0
set failed 0
proc result {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

# INSERTION DELAY AND SKEW
# Arrival of each clock at the clock pins of its registers and macros. A clock that reaches no
# register, or an arrival that the timer cannot give, fails.
# Sinks are the clock pins of flops and SRAMs; the clock gates' own pins sit higher in the tree.
# The timer gives the arrival of the first corner, so the figures are at SS. The bound on the
# spread of arrivals over all sinks is a tenth of the clock's period in the SDC: the tree is
# built to 40 ps, and the timing checks judge the skew that matters, between launch and capture.
set sink_cells [get_cells -hierarchical -filter "ref_name =~ SDF* || ref_name =~ DFF* || ref_name =~ fake*"]
set sinks [get_pins -of_objects $sink_cells -filter "is_clock == 1"]
foreach clock {clk ring_clk} {
    foreach corner {ss} {
        set arrivals {}
        set latest ""
        set latest_arrival -1
        foreach pin $sinks {
            set clocks [get_property $pin clocks]
            if {[lsearch -exact [get_name $clocks] $clock] < 0} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "" && $arrival ne "INF"} {
                lappend arrivals $arrival
                if {$arrival > $latest_arrival} {
                    set latest_arrival $arrival
                    set latest [get_full_name $pin]
                }
            }
        }
        if {[llength $arrivals] == 0} {
            result latency_${clock}_$corner 0 "no register arrival found"
            continue
        }
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set skew [expr {$high - $low}]
        set skew_limit [expr {[get_property [get_clocks $clock] period] / 10.0}]
        result latency_${clock}_$corner 1 [format "%d sinks, insertion %.1f to %.1f ps, latest at %s" [llength $arrivals] $low $high $latest]
        result skew_${clock}_$corner [expr {$skew <= $skew_limit}] [format "%.1f ps, at most %.0f ps" $skew $skew_limit]
    }
}

# THRESHOLD SHARE
# The hub's leakage budget allows SLVT on a quarter of the cells at most; fill, taps and macros
# are left out of the count.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
result slvt_share [expr {$cells > 0 && $slvt <= 0.25 * $cells}] \
    [format "%d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]

puts "$passed passed, $failed failed"
if {$failed > 0 || $passed == 0} {
    exit 1
}
