# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view alone, so they get twice the derate of the cells.
set macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# TEST CONTROLS
# Scan enable and test mode are held at the mode's value: 0 in func, 1 in shift.
set_case_analysis $test_value [get_ports {scan_en test_mode}]

# PORT DRIVERS AND LOADS
# The block's timing models are written without the drivers, because the model would count the
# driver into every arc and the hub would time its own driver twice.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# CORE CLOCK PORTS
# crossbar
set xbar_inputs [get_ports xbar_* -filter "direction == input"]
set xbar_outputs [get_ports xbar_* -filter "direction == output"]
set_input_delay {*}$core_edge -max $xbar_budget $xbar_inputs
set_input_delay {*}$core_edge -min 0 $xbar_inputs
set_output_delay {*}$core_edge -max $xbar_budget $xbar_outputs
set_output_delay {*}$core_edge -min 0 $xbar_outputs

# memory
set mem_inputs [get_ports mem_* -filter "direction == input"]
set mem_outputs [get_ports mem_* -filter "direction == output"]
set_input_delay {*}$core_edge -max $mem_budget $mem_inputs
set_input_delay {*}$core_edge -min 0 $mem_inputs
set_output_delay {*}$core_edge -max $mem_budget $mem_outputs
set_output_delay {*}$core_edge -min 0 $mem_outputs

# scan chains 0 to 14
set scan_core_inputs {}
set scan_core_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_core_inputs "scan_in\[$chain\]"
  lappend scan_core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max $scan_budget [get_ports $scan_core_inputs]
set_input_delay {*}$core_edge -min 0 [get_ports $scan_core_inputs]
set_output_delay {*}$core_edge -max $scan_budget [get_ports $scan_core_outputs]
set_output_delay {*}$core_edge -min 0 [get_ports $scan_core_outputs]

# core reset
# The reset pin is asynchronous. Its input delay of 0 only names its clock, so that the timer
# counts the synchronizer's first stage as a constrained endpoint.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
# The reset goes to a two-flop synchronizer (in shift, straight to the registers). Its delay is
# bounded by one core period, and hold is not checked.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]

# RING CLOCK PORTS
# ring
set_input_delay {*}$ring_edge -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out_*]

# scan chain 15, which holds the ring flops alone
set_input_delay {*}$ring_edge -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_edge -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[15]}]

# ring reset
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]
# The ring reset is bounded by one ring period, as the core reset is by a core period.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 10000
set_false_path -hold -from [get_ports ring_rst_n]

# BETWEEN THE CLOCKS
# The ring and the core meet only at the four-phase handshake. Request and acknowledge pass
# two-flop synchronizers, and the held data is stable for two cycles of the receiving clock
# before it is taken, so each direction is bounded by one functional core period
# (crossing_bound) with no hold check, in both modes.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $crossing_bound
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Core to ring: acknowledge, held read data and the core's ready level, bounded as above.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $crossing_bound
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
