set here [file dirname [file normalize [info script]]]
set cases_dir [file join $here tests]
if {[llength $argv] > 0} {
    set cases_dir [lindex $argv 0]
}
set assembler [file join $here assemble.tcl]
close [file tempfile output .hex]
set failures 0

proc run {source {listing ""}} {
    global assembler output
    set command [list [info nameofexecutable] $assembler $source $output]
    if {$listing ne ""} {
        lappend command $listing
    }
    set status [catch {exec {*}$command 2>@1} text]
    return [list $status $text]
}

# BAD INPUTS
foreach source [lsort [glob -directory $cases_dir *.uc]] {
    set name [file tail $source]
    set channel [open $source r]
    set expected ""
    regexp -line {^; expect: (.+)$} [read $channel] -> expected
    close $channel
    lassign [run $source] status text
    if {$status == 0} {
        puts "FAIL $name: accepted"
        incr failures
    } elseif {$expected eq "" || [string first $expected $text] < 0} {
        puts "FAIL $name: refused for another reason"
        puts $text
        incr failures
    } else {
        puts "ok   $name: $expected"
    }
}

# GOOD INPUTS
# Each line marked '; word HEX' must assemble to exactly that word.
close [file tempfile listing .lst]
foreach source [lsort [glob -nocomplain -directory [file join $cases_dir accepted] *.uc]] {
    set name [file tail $source]
    lassign [run $source $listing] status text
    if {$status != 0} {
        puts "FAIL $name: refused"
        puts $text
        incr failures
        continue
    }
    set words [dict create]
    set channel [open $listing r]
    foreach row [split [read $channel] "\n"] {
        if {[regexp {^[0-9a-f]{3}\s+([0-9a-f]{16})\s+([0-9]+)\s} $row -> word number]} {
            dict set words $number $word
        }
    }
    close $channel
    set channel [open $source r]
    set number 0
    set wrong 0
    set checked 0
    foreach row [split [read $channel] "\n"] {
        incr number
        if {![regexp {; word ([0-9a-f]{16})} $row -> expected]} {
            continue
        }
        incr checked
        if {![dict exists $words $number] || [dict get $words $number] ne $expected} {
            set found [expr {[dict exists $words $number] ? [dict get $words $number] : "nothing"}]
            puts "FAIL $name:$number: expected $expected, assembled $found"
            incr wrong
        }
    }
    close $channel
    if {$wrong > 0} {
        incr failures
    } else {
        puts "ok   $name: $checked words as expected"
    }
}
file delete $listing

# HANDLERS
lassign [run [file join $here handlers.uc]] status text
if {$status != 0} {
    puts "FAIL handlers.uc: refused"
    puts $text
    incr failures
} else {
    set channel [open $output r]
    set fresh [read $channel]
    close $channel
    set channel [open [file join $here handlers.hex] r]
    set stored [read $channel]
    close $channel
    if {$fresh ne $stored} {
        puts "FAIL handlers.hex differs from a fresh assembly of handlers.uc"
        incr failures
    } else {
        puts "ok   handlers.uc assembles to handlers.hex"
    }
}
file delete $output

if {$failures > 0} {
    puts "$failures check(s) failed"
    exit 1
}
