set here [file dirname [file normalize [info script]]]
set cases_dir [file join $here tests]
if {[llength $argv] > 0} {
    set cases_dir [lindex $argv 0]
}
set assembler [file join $here assemble.tcl]
close [file tempfile output .hex]
set failures 0

proc run {source} {
    global assembler output
    set status [catch {exec [info nameofexecutable] $assembler $source $output 2>@1} text]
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
