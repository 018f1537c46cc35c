include = "signoff/home_engine.limits.toml"
design = "design.json"

[files]
synth = "build/home_engine/synth.v"
def = "build/home_engine/final.def"
gds = "build/home_engine/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# Shift runs at 100 MHz on both clocks, and its SDC keeps the functional budgets.
[[timing.port]]
name = "xbar_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# The reset pins are bounded by set_max_delay. Their input delay of 0 only marks the clock.
[[timing.port]]
name = ["rst_n", "ring_rst_n"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Clocks and test controls have no budget, only the driver.
[[timing.port]]
name = ["clk", "ring_clk", "scan_en", "test_mode"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# MACROS
# The kit's fakeregfile models have other pins than their LEF, so all three take our own models.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.request", "u_ring.u_core_registers.acknowledge", "u_ring.u_core_registers.core_ready", "u_ring.u_node.u_core_ready_sync.stage2"]
reason = "levels of the ring handshake: request, acknowledge, the core's ready level that the ring answers not-ready from, and that level returned to the core"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.request_address", "u_ring.u_node.request_write", "u_ring.u_node.request_data", "u_ring.u_node.staging", "u_ring.u_core_registers.read_data"]
reason = "held by the ring handshake: address, direction, data and staging word are stable while the request is up, and the read data while the acknowledge is up"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own domain"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# POWER
[power]
workload = "test=workload"
# Points on the M9 straps under the hub's bump pads, as make feed-points writes them
sources.VDD = [
  ["M9", 143.480, 11.230],
  ["M9", 143.480, 13.230],
  ["M9", 143.480, 15.230],
  ["M9", 143.480, 17.230],
  ["M9", 143.480, 19.230],
  ["M9", 143.480, 21.230],
  ["M9", 143.480, 23.230],
  ["M9", 143.480, 25.230],
  ["M9", 143.480, 27.230],
  ["M9", 143.480, 111.230],
  ["M9", 143.480, 113.230],
  ["M9", 143.480, 115.230],
  ["M9", 143.480, 117.230],
  ["M9", 143.480, 119.230],
  ["M9", 143.480, 121.230],
  ["M9", 143.480, 123.230],
  ["M9", 143.480, 125.230],
  ["M9", 143.480, 127.230],
  ["M9", 186.680, 61.230],
  ["M9", 186.680, 63.230],
  ["M9", 186.680, 65.230],
  ["M9", 186.680, 67.230],
  ["M9", 186.680, 69.230],
  ["M9", 186.680, 71.230],
  ["M9", 186.680, 73.230],
  ["M9", 186.680, 75.230],
  ["M9", 186.680, 77.230],
  ["M9", 186.680, 161.230],
  ["M9", 186.680, 163.230],
  ["M9", 186.680, 165.230],
  ["M9", 186.680, 167.230],
  ["M9", 186.680, 169.230],
  ["M9", 186.680, 171.230],
  ["M9", 186.680, 173.230],
  ["M9", 186.680, 175.230],
  ["M9", 186.680, 177.230],
]
sources.VSS = [
  ["M9", 97.480, 11.230],
  ["M9", 97.480, 13.230],
  ["M9", 97.480, 15.230],
  ["M9", 97.480, 17.230],
  ["M9", 97.480, 19.230],
  ["M9", 97.480, 21.230],
  ["M9", 97.480, 23.230],
  ["M9", 97.480, 25.230],
  ["M9", 97.480, 27.230],
  ["M9", 97.480, 111.230],
  ["M9", 97.480, 113.230],
  ["M9", 97.480, 115.230],
  ["M9", 97.480, 117.230],
  ["M9", 97.480, 119.230],
  ["M9", 97.480, 121.230],
  ["M9", 97.480, 123.230],
  ["M9", 97.480, 125.230],
  ["M9", 97.480, 127.230],
  ["M9", 140.680, 61.230],
  ["M9", 140.680, 63.230],
  ["M9", 140.680, 65.230],
  ["M9", 140.680, 67.230],
  ["M9", 140.680, 69.230],
  ["M9", 140.680, 71.230],
  ["M9", 140.680, 73.230],
  ["M9", 140.680, 75.230],
  ["M9", 140.680, 77.230],
  ["M9", 140.680, 161.230],
  ["M9", 140.680, 163.230],
  ["M9", 140.680, 165.230],
  ["M9", 140.680, 167.230],
  ["M9", 140.680, 169.230],
  ["M9", 140.680, 171.230],
  ["M9", 140.680, 173.230],
  ["M9", 140.680, 175.230],
  ["M9", 140.680, 177.230],
]

# COVERAGE
[[coverage.exclude]]
module = "he_ring_node"
text = ["if (~forward) begin"]
reason = "the ring master sends the next request only after the last response has come back, so no forwarded word meets a response leaving the node"

[[coverage.exclude]]
module = "he_ring_node"
text = ["default: begin"]
reason = "no input leads to an unused state code of the access control; the text also takes in the default of the response case, which every response reaches"
