# MODE
set core_period 10000
set test_value 1
set scan_budget 4000

source constraints/common.sdc
