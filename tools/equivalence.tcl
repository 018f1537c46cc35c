lassign $argv netlist folder
set libraries [lrange $argv 2 end]

# The checker refuses inputs in its own folder, so they go one folder below.
file mkdir $folder/in

# NETLIST
# The scan outputs leave the port list and stay as plain wires, as the reference has none.
set source [open $netlist]
set text [read $source]
close $source
if {![regexp -indices {module\s+home_engine\s*\([^;]*\);} $text header]} {
  error "$netlist holds no module home_engine"
}
set ports [string range $text {*}$header]
regsub {,\s*scan_out\M} $ports {} ports
regsub {\mscan_out\s*,\s*} $ports {} ports
set text [string replace $text {*}$header $ports]
regsub {\moutput\s+(wire\s+)?(\[15:0\]\s*)?scan_out\s*;} $text {wire [15:0] scan_out;} text
if {[regexp {\mscan_out\M} $ports] || [regexp {\moutput\M[^;]*\mscan_out\M} $text]} {
  error "scan_out is still an output of $netlist"
}
set copy [open $folder/in/netlist.v w]
puts -nonewline $copy $text
close $copy

# STAGES
file delete -force $folder/in/stages
if {[file isdirectory [file dirname $netlist]/synth_stages]} {
  file copy [file dirname $netlist]/synth_stages $folder/in/stages
  set hints "hints: \['in/stages'\]\n"
} else {
  set hints ""
}

# UNKNOWN VALUES
# Where the reference holds x (a read past the end of an array, say), the netlist may take any
# value there, as sign-off's own RTL check allows too.
set golden_x free
set findings [open $folder/in/findings.txt]
foreach line [split [read $findings] \n] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}
close $findings

# JOB
set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: 'home_engine'"
puts $job "verilog_design2_top: 'home_engine'"
puts $job "liberty_files: \[[join [lmap library $libraries {string cat ' [file normalize $library] '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'ring_clk'\]"
puts $job "constants: {scan_en: 0}"
puts $job "control_rule: off"
puts $job "budget_wall_s: 600"
puts $job "threads: 4"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'equivalence.log'"
puts -nonewline $job $hints
close $job
