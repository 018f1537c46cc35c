kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the 50,000-cell estimate

# The 1 GHz speed grade: the same block, function, outline, edges, layers and latencies as the
# 900 MHz grade, with the core clock at 1.000 ns and the port budgets at the same share of it.

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                    # signals on M1-M7
top_supply_layer = "M9"             # M8 and M9 carry power only

# CLOCKS BY MODE
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000                   # 1 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0                    # 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# PORT BUDGETS, FUNCTIONAL MODE
# The same share of the period as at 900 MHz: half for the crossbar, 40% for the memory port.
[[timing.port]]
name = "xbar_*"                     # crossbar sits mid-die
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mem_*"                      # memory controller abuts
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]  # against ring_clk
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# GOALS MEASURED BY THE TESTBENCH, IN CYCLES AS AT 900 MHZ
[[goal]]
figure = "bench_max_writeback_cycles"   # west input register to east write-data output register
max = 4

[[goal]]
figure = "bench_max_wake_cycles"        # reply arrival to first issued microinstruction, no contention
max = 5

[[goal]]
figure = "bench_microinstructions_per_request"   # handlers average six microinstructions
max = 6.0

[[goal]]
figure = "throughput_ratio"             # sustained requests against min(contexts/240, 1/6)
value = "bench_requests_per_kcycle / min(1000 * bench_contexts / 240, 1000 / 6)"
min = 1.0

# OUTLINE: THE SAME HUB SLOT AS THE 900 MHZ GRADE
[[goal]]
figure = "die_area_um2"                 # 264.978 x 189.270 um
max = 50153
