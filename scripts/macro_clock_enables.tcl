lassign $argv netlist copy

# Each gated macro moves to the ungated clock with its port enable ANDed with the gate's enable or
# scan_en, the form that the SRAM wrappers are proved to act as. Any other clock source stops it.

# clock pin and its port enable
set ports {
  fakeram_256x128    {clk ce_in}
  fakeregfile_64x64  {rclk ren_in wclk wen_in}
  fakeregfile_128x64 {rclk ren_in wclk wen_in}
}
set gate_cell ICGx1_ASAP7_75t_R
set and_cell OA21x2_ASAP7_75t_R
set port_clock clk

# NETLIST
set source [open $netlist]
set text [read $source]
close $source
if {[regexp -all {\mmodule\s} $text] != 1} {
  error "$netlist must hold exactly one module"
}

proc pins {body} {
  set connections {}
  foreach {all pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
    if {[string index $net 0] eq "\\"} {
      append net " "
    }
    dict set connections $pin $net
  }
  return $connections
}

proc replace_pin {block pin net} {
  if {![regexp -indices "\\.$pin\\(\\s*(\[^()\]*?)\\s*\\)" $block all found]} {
    error "no pin $pin in $block"
  }
  return [string replace $block {*}$found $net]
}

proc loads {text net} {
  if {![regexp {^[A-Za-z_][\w$]*$} $net]} {
    error "clock net $net is not a plain scalar net"
  }
  return [expr {[regexp -all "\[^\\w$\\\\\]$net\[^\\w$\]" $text] - 2}]
}

# GATES
set kinds [join [concat [dict keys $ports] $gate_cell] |]
set instances [regexp -all -inline -indices "\\m($kinds)\\s+(\\\\\\S+|\\S+)\\s*\\((\[^;\]*)\\);" $text]
set gates {}
foreach {whole cell name body} $instances {
  if {[string range $text {*}$cell] ne $gate_cell} continue
  set connections [pins [string range $text {*}$body]]
  dict set gates [dict get $connections GCLK] [list [string trim [string range $text {*}$name]] $whole $connections]
}

# MACROS
set edits {}
set wires {}
set cells {}
set gated 0
foreach {whole cell name body} $instances {
  set type [string range $text {*}$cell]
  if {$type eq $gate_cell} continue
  set macro [string trim [string range $text {*}$name]]
  set block [string range $text {*}$whole]
  set connections [pins $block]
  foreach {clock enable} [dict get $ports $type] {
    set clock_net [dict get $connections $clock]
    if {$clock_net eq $port_clock} {
      puts "$macro $clock: on $port_clock"
      continue
    }
    if {![dict exists $gates $clock_net]} {
      error "$macro $clock is driven by $clock_net, neither $port_clock nor a clock gate"
    }
    lassign [dict get $gates $clock_net] gate gate_range gate_pins
    if {[dict get $gate_pins CLK] ne $port_clock} {
      error "$gate gates [dict get $gate_pins CLK], not $port_clock"
    }
    if {[loads $text $clock_net] != 1} {
      error "$gate drives more than $macro $clock"
    }
    set gate_enable [dict get $gate_pins ENA]
    set gate_scan [dict get $gate_pins SE]
    set port_enable [dict get $connections $enable]
    set base [string trimleft $macro \\]
    set joined "\\$base.${enable}_clocked "
    set block [replace_pin $block $clock $port_clock]
    set block [replace_pin $block $enable $joined]
    lappend edits $gate_range ""
    lappend wires "  wire $joined;"
    lappend cells "  $and_cell \\$base.${enable}_clock_gate  (.A1($gate_enable), .A2($gate_scan), .B($port_enable), .Y($joined));"
    puts "$macro $clock: gate $gate, enable $gate_enable, port $enable $port_enable"
    incr gated
  }
  lappend edits $whole $block
}
if {$gated == 0} {
  error "no macro of $netlist has a gated clock"
}

# EDITS
# Ranges are replaced from the end, so that earlier indices stay valid.
foreach {range replacement} [lsort -stride 2 -index {0 0} -integer -decreasing $edits] {
  set text [string replace $text {*}$range $replacement]
}

# The new nets are declared after the module header, ahead of any use.
set end [string last endmodule $text]
set text "[string range $text 0 $end-1][join $cells \n]\n[string range $text $end end]"
regexp -indices {\mmodule\s[^;]*;} $text header
set header_end [lindex $header 1]
set text "[string range $text 0 $header_end]\n[join $wires \n][string range $text $header_end+1 end]"
set output [open $copy w]
puts -nonewline $output $text
close $output
puts "$gated gated macro clock pins moved to $port_clock"
