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

# JOB
# An x of the reference is free: the netlist must agree whatever value it takes, so an x that
# reaches a register or an output fails the proof.
set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: 'home_engine'"
puts $job "verilog_design2_top: 'home_engine'"
puts $job "liberty_files: \[[join [lmap library $libraries {string cat ' [file normalize $library] '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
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
