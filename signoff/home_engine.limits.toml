kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                    # signals on M1-M7
top_supply_layer = "M9"             # M8 and M9 carry power only

# No macro_mw: the command adds it to each SRAM's Liberty power, and the abstract SRAMs'
# Liberty power at the workload already exceeds the 2 mW per SRAM that the specification takes.

# CLOCKS BY MODE
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                   # 900 MHz at SS, 0.63 V, 100 C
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
[[timing.port]]
name = "xbar_*"                     # crossbar sits mid-die
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mem_*"                      # memory controller abuts
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]  # against ring_clk
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# GOALS MEASURED BY THE TESTBENCH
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

# OUTLINE FROZEN AT RTL FREEZE
[[goal]]
figure = "die_area_um2"                 # 264.978 x 189.270 um, 52% starting utilization at 1.4:1
max = 50153
