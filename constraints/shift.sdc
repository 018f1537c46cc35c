# MODE
# The 1 GHz grade. The port budgets are the same share of the period as at 900 MHz: half of it
# for the crossbar and 40% for the memory port, in both modes.
set core_period 10000
set test_value 1
set scan_budget 4000
set xbar_budget 500
set mem_budget 400
set crossing_bound 1000

source constraints/common.sdc
