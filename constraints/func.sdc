# MODE
set core_period 1111
set test_value 0
set scan_budget 555

source constraints/common.sdc
