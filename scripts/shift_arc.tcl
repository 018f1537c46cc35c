lassign $argv source pin timing_type shift target

set input [open $source]
set output [open $target w]
set in_pin 0
set in_arc 0
set changed 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*(pin|bus)\("?([^")]+)"?\)} $line -> kind name]} {
        set in_pin [expr {$kind eq "pin" && $name eq $pin}]
        set in_arc 0
    } elseif {[regexp {^\s*timing\s*\(\)} $line]} {
        set in_arc 0
    } elseif {$in_pin && [regexp "timing_type : $timing_type;" $line]} {
        set in_arc 1
    } elseif {$in_arc && [regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $line -> head numbers tail]} {
        set numbers [lmap number [split $numbers ,] {format %.2f [expr {$number + $shift}]}]
        set line "$head\"[join $numbers ,]\"$tail"
        incr changed
    }
    puts $output $line
}
close $input
close $output

if {$changed == 0} {
    puts stderr "no table of $timing_type at pin $pin in $source"
    exit 1
}
puts "shifted $changed rows of $timing_type at $pin by $shift ps into $target"
