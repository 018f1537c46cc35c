# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# Shift runs at 100 MHz on both clocks, and its SDC keeps the functional budgets of the 1 GHz grade.
[[timing.port]]
name = "xbar_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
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
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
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
# Release 2.1 gates the SRAM clocks; its power at the workload is held to 35 mW (2.0: 104.1 mW).
[[goal]]
figure = "power_mw"
max = 35

[power]
workload = "test=workload"
# Points on the M9 straps under the hub's bump pads, as make feed-points writes them
sources.VDD = [
  ["M9", 45.080, 11.230],
  ["M9", 45.080, 13.230],
  ["M9", 45.080, 15.230],
  ["M9", 45.080, 17.230],
  ["M9", 45.080, 19.230],
  ["M9", 45.080, 21.230],
  ["M9", 45.080, 23.230],
  ["M9", 45.080, 25.230],
  ["M9", 45.080, 27.230],
  ["M9", 39.480, 11.230],
  ["M9", 39.480, 13.230],
  ["M9", 39.480, 15.230],
  ["M9", 39.480, 17.230],
  ["M9", 39.480, 19.230],
  ["M9", 39.480, 21.230],
  ["M9", 39.480, 23.230],
  ["M9", 39.480, 25.230],
  ["M9", 39.480, 27.230],
  ["M9", 45.080, 111.230],
  ["M9", 45.080, 113.230],
  ["M9", 45.080, 115.230],
  ["M9", 45.080, 117.230],
  ["M9", 45.080, 119.230],
  ["M9", 45.080, 121.230],
  ["M9", 45.080, 123.230],
  ["M9", 45.080, 125.230],
  ["M9", 45.080, 127.230],
  ["M9", 39.480, 111.230],
  ["M9", 39.480, 113.230],
  ["M9", 39.480, 115.230],
  ["M9", 39.480, 117.230],
  ["M9", 39.480, 119.230],
  ["M9", 39.480, 121.230],
  ["M9", 39.480, 123.230],
  ["M9", 39.480, 125.230],
  ["M9", 39.480, 127.230],
  ["M9", 95.480, 61.230],
  ["M9", 95.480, 63.230],
  ["M9", 95.480, 65.230],
  ["M9", 95.480, 67.230],
  ["M9", 95.480, 69.230],
  ["M9", 95.480, 71.230],
  ["M9", 95.480, 73.230],
  ["M9", 95.480, 75.230],
  ["M9", 95.480, 77.230],
  ["M9", 89.880, 61.230],
  ["M9", 89.880, 63.230],
  ["M9", 89.880, 65.230],
  ["M9", 89.880, 67.230],
  ["M9", 89.880, 69.230],
  ["M9", 89.880, 71.230],
  ["M9", 89.880, 73.230],
  ["M9", 89.880, 75.230],
  ["M9", 89.880, 77.230],
  ["M9", 95.480, 161.230],
  ["M9", 95.480, 163.230],
  ["M9", 95.480, 165.230],
  ["M9", 95.480, 167.230],
  ["M9", 95.480, 169.230],
  ["M9", 95.480, 171.230],
  ["M9", 95.480, 173.230],
  ["M9", 95.480, 175.230],
  ["M9", 95.480, 177.230],
  ["M9", 89.880, 161.230],
  ["M9", 89.880, 163.230],
  ["M9", 89.880, 165.230],
  ["M9", 89.880, 167.230],
  ["M9", 89.880, 169.230],
  ["M9", 89.880, 171.230],
  ["M9", 89.880, 173.230],
  ["M9", 89.880, 175.230],
  ["M9", 89.880, 177.230],
  ["M9", 145.880, 11.230],
  ["M9", 145.880, 13.230],
  ["M9", 145.880, 15.230],
  ["M9", 145.880, 17.230],
  ["M9", 145.880, 19.230],
  ["M9", 145.880, 21.230],
  ["M9", 145.880, 23.230],
  ["M9", 145.880, 25.230],
  ["M9", 145.880, 27.230],
  ["M9", 140.280, 11.230],
  ["M9", 140.280, 13.230],
  ["M9", 140.280, 15.230],
  ["M9", 140.280, 17.230],
  ["M9", 140.280, 19.230],
  ["M9", 140.280, 21.230],
  ["M9", 140.280, 23.230],
  ["M9", 140.280, 25.230],
  ["M9", 140.280, 27.230],
  ["M9", 145.880, 111.230],
  ["M9", 145.880, 113.230],
  ["M9", 145.880, 115.230],
  ["M9", 145.880, 117.230],
  ["M9", 145.880, 119.230],
  ["M9", 145.880, 121.230],
  ["M9", 145.880, 123.230],
  ["M9", 145.880, 125.230],
  ["M9", 145.880, 127.230],
  ["M9", 140.280, 111.230],
  ["M9", 140.280, 113.230],
  ["M9", 140.280, 115.230],
  ["M9", 140.280, 117.230],
  ["M9", 140.280, 119.230],
  ["M9", 140.280, 121.230],
  ["M9", 140.280, 123.230],
  ["M9", 140.280, 125.230],
  ["M9", 140.280, 127.230],
  ["M9", 196.280, 61.230],
  ["M9", 196.280, 63.230],
  ["M9", 196.280, 65.230],
  ["M9", 196.280, 67.230],
  ["M9", 196.280, 69.230],
  ["M9", 196.280, 71.230],
  ["M9", 196.280, 73.230],
  ["M9", 196.280, 75.230],
  ["M9", 196.280, 77.230],
  ["M9", 190.680, 61.230],
  ["M9", 190.680, 63.230],
  ["M9", 190.680, 65.230],
  ["M9", 190.680, 67.230],
  ["M9", 190.680, 69.230],
  ["M9", 190.680, 71.230],
  ["M9", 190.680, 73.230],
  ["M9", 190.680, 75.230],
  ["M9", 190.680, 77.230],
  ["M9", 185.080, 61.230],
  ["M9", 185.080, 63.230],
  ["M9", 185.080, 65.230],
  ["M9", 185.080, 67.230],
  ["M9", 185.080, 69.230],
  ["M9", 185.080, 71.230],
  ["M9", 185.080, 73.230],
  ["M9", 185.080, 75.230],
  ["M9", 185.080, 77.230],
  ["M9", 196.280, 161.230],
  ["M9", 196.280, 163.230],
  ["M9", 196.280, 165.230],
  ["M9", 196.280, 167.230],
  ["M9", 196.280, 169.230],
  ["M9", 196.280, 171.230],
  ["M9", 196.280, 173.230],
  ["M9", 196.280, 175.230],
  ["M9", 196.280, 177.230],
  ["M9", 190.680, 161.230],
  ["M9", 190.680, 163.230],
  ["M9", 190.680, 165.230],
  ["M9", 190.680, 167.230],
  ["M9", 190.680, 169.230],
  ["M9", 190.680, 171.230],
  ["M9", 190.680, 173.230],
  ["M9", 190.680, 175.230],
  ["M9", 190.680, 177.230],
  ["M9", 185.080, 161.230],
  ["M9", 185.080, 163.230],
  ["M9", 185.080, 165.230],
  ["M9", 185.080, 167.230],
  ["M9", 185.080, 169.230],
  ["M9", 185.080, 171.230],
  ["M9", 185.080, 173.230],
  ["M9", 185.080, 175.230],
  ["M9", 185.080, 177.230],
  ["M9", 246.680, 11.230],
  ["M9", 246.680, 13.230],
  ["M9", 246.680, 15.230],
  ["M9", 246.680, 17.230],
  ["M9", 246.680, 19.230],
  ["M9", 246.680, 21.230],
  ["M9", 246.680, 23.230],
  ["M9", 246.680, 25.230],
  ["M9", 246.680, 27.230],
  ["M9", 241.080, 11.230],
  ["M9", 241.080, 13.230],
  ["M9", 241.080, 15.230],
  ["M9", 241.080, 17.230],
  ["M9", 241.080, 19.230],
  ["M9", 241.080, 21.230],
  ["M9", 241.080, 23.230],
  ["M9", 241.080, 25.230],
  ["M9", 241.080, 27.230],
  ["M9", 235.480, 11.230],
  ["M9", 235.480, 13.230],
  ["M9", 235.480, 15.230],
  ["M9", 235.480, 17.230],
  ["M9", 235.480, 19.230],
  ["M9", 235.480, 21.230],
  ["M9", 235.480, 23.230],
  ["M9", 235.480, 25.230],
  ["M9", 235.480, 27.230],
  ["M9", 246.680, 111.230],
  ["M9", 246.680, 113.230],
  ["M9", 246.680, 115.230],
  ["M9", 246.680, 117.230],
  ["M9", 246.680, 119.230],
  ["M9", 246.680, 121.230],
  ["M9", 246.680, 123.230],
  ["M9", 246.680, 125.230],
  ["M9", 246.680, 127.230],
  ["M9", 241.080, 111.230],
  ["M9", 241.080, 113.230],
  ["M9", 241.080, 115.230],
  ["M9", 241.080, 117.230],
  ["M9", 241.080, 119.230],
  ["M9", 241.080, 121.230],
  ["M9", 241.080, 123.230],
  ["M9", 241.080, 125.230],
  ["M9", 241.080, 127.230],
  ["M9", 235.480, 111.230],
  ["M9", 235.480, 113.230],
  ["M9", 235.480, 115.230],
  ["M9", 235.480, 117.230],
  ["M9", 235.480, 119.230],
  ["M9", 235.480, 121.230],
  ["M9", 235.480, 123.230],
  ["M9", 235.480, 125.230],
  ["M9", 235.480, 127.230],
]
sources.VSS = [
  ["M9", 47.880, 61.230],
  ["M9", 47.880, 63.230],
  ["M9", 47.880, 65.230],
  ["M9", 47.880, 67.230],
  ["M9", 47.880, 69.230],
  ["M9", 47.880, 71.230],
  ["M9", 47.880, 73.230],
  ["M9", 47.880, 75.230],
  ["M9", 47.880, 77.230],
  ["M9", 42.280, 61.230],
  ["M9", 42.280, 63.230],
  ["M9", 42.280, 65.230],
  ["M9", 42.280, 67.230],
  ["M9", 42.280, 69.230],
  ["M9", 42.280, 71.230],
  ["M9", 42.280, 73.230],
  ["M9", 42.280, 75.230],
  ["M9", 42.280, 77.230],
  ["M9", 36.680, 61.230],
  ["M9", 36.680, 63.230],
  ["M9", 36.680, 65.230],
  ["M9", 36.680, 67.230],
  ["M9", 36.680, 69.230],
  ["M9", 36.680, 71.230],
  ["M9", 36.680, 73.230],
  ["M9", 36.680, 75.230],
  ["M9", 36.680, 77.230],
  ["M9", 47.880, 161.230],
  ["M9", 47.880, 163.230],
  ["M9", 47.880, 165.230],
  ["M9", 47.880, 167.230],
  ["M9", 47.880, 169.230],
  ["M9", 47.880, 171.230],
  ["M9", 47.880, 173.230],
  ["M9", 47.880, 175.230],
  ["M9", 47.880, 177.230],
  ["M9", 42.280, 161.230],
  ["M9", 42.280, 163.230],
  ["M9", 42.280, 165.230],
  ["M9", 42.280, 167.230],
  ["M9", 42.280, 169.230],
  ["M9", 42.280, 171.230],
  ["M9", 42.280, 173.230],
  ["M9", 42.280, 175.230],
  ["M9", 42.280, 177.230],
  ["M9", 36.680, 161.230],
  ["M9", 36.680, 163.230],
  ["M9", 36.680, 165.230],
  ["M9", 36.680, 167.230],
  ["M9", 36.680, 169.230],
  ["M9", 36.680, 171.230],
  ["M9", 36.680, 173.230],
  ["M9", 36.680, 175.230],
  ["M9", 36.680, 177.230],
  ["M9", 98.280, 11.230],
  ["M9", 98.280, 13.230],
  ["M9", 98.280, 15.230],
  ["M9", 98.280, 17.230],
  ["M9", 98.280, 19.230],
  ["M9", 98.280, 21.230],
  ["M9", 98.280, 23.230],
  ["M9", 98.280, 25.230],
  ["M9", 98.280, 27.230],
  ["M9", 92.680, 11.230],
  ["M9", 92.680, 13.230],
  ["M9", 92.680, 15.230],
  ["M9", 92.680, 17.230],
  ["M9", 92.680, 19.230],
  ["M9", 92.680, 21.230],
  ["M9", 92.680, 23.230],
  ["M9", 92.680, 25.230],
  ["M9", 92.680, 27.230],
  ["M9", 87.080, 11.230],
  ["M9", 87.080, 13.230],
  ["M9", 87.080, 15.230],
  ["M9", 87.080, 17.230],
  ["M9", 87.080, 19.230],
  ["M9", 87.080, 21.230],
  ["M9", 87.080, 23.230],
  ["M9", 87.080, 25.230],
  ["M9", 87.080, 27.230],
  ["M9", 98.280, 111.230],
  ["M9", 98.280, 113.230],
  ["M9", 98.280, 115.230],
  ["M9", 98.280, 117.230],
  ["M9", 98.280, 119.230],
  ["M9", 98.280, 121.230],
  ["M9", 98.280, 123.230],
  ["M9", 98.280, 125.230],
  ["M9", 98.280, 127.230],
  ["M9", 92.680, 111.230],
  ["M9", 92.680, 113.230],
  ["M9", 92.680, 115.230],
  ["M9", 92.680, 117.230],
  ["M9", 92.680, 119.230],
  ["M9", 92.680, 121.230],
  ["M9", 92.680, 123.230],
  ["M9", 92.680, 125.230],
  ["M9", 92.680, 127.230],
  ["M9", 87.080, 111.230],
  ["M9", 87.080, 113.230],
  ["M9", 87.080, 115.230],
  ["M9", 87.080, 117.230],
  ["M9", 87.080, 119.230],
  ["M9", 87.080, 121.230],
  ["M9", 87.080, 123.230],
  ["M9", 87.080, 125.230],
  ["M9", 87.080, 127.230],
  ["M9", 148.680, 61.230],
  ["M9", 148.680, 63.230],
  ["M9", 148.680, 65.230],
  ["M9", 148.680, 67.230],
  ["M9", 148.680, 69.230],
  ["M9", 148.680, 71.230],
  ["M9", 148.680, 73.230],
  ["M9", 148.680, 75.230],
  ["M9", 148.680, 77.230],
  ["M9", 143.080, 61.230],
  ["M9", 143.080, 63.230],
  ["M9", 143.080, 65.230],
  ["M9", 143.080, 67.230],
  ["M9", 143.080, 69.230],
  ["M9", 143.080, 71.230],
  ["M9", 143.080, 73.230],
  ["M9", 143.080, 75.230],
  ["M9", 143.080, 77.230],
  ["M9", 137.480, 61.230],
  ["M9", 137.480, 63.230],
  ["M9", 137.480, 65.230],
  ["M9", 137.480, 67.230],
  ["M9", 137.480, 69.230],
  ["M9", 137.480, 71.230],
  ["M9", 137.480, 73.230],
  ["M9", 137.480, 75.230],
  ["M9", 137.480, 77.230],
  ["M9", 148.680, 161.230],
  ["M9", 148.680, 163.230],
  ["M9", 148.680, 165.230],
  ["M9", 148.680, 167.230],
  ["M9", 148.680, 169.230],
  ["M9", 148.680, 171.230],
  ["M9", 148.680, 173.230],
  ["M9", 148.680, 175.230],
  ["M9", 148.680, 177.230],
  ["M9", 143.080, 161.230],
  ["M9", 143.080, 163.230],
  ["M9", 143.080, 165.230],
  ["M9", 143.080, 167.230],
  ["M9", 143.080, 169.230],
  ["M9", 143.080, 171.230],
  ["M9", 143.080, 173.230],
  ["M9", 143.080, 175.230],
  ["M9", 143.080, 177.230],
  ["M9", 137.480, 161.230],
  ["M9", 137.480, 163.230],
  ["M9", 137.480, 165.230],
  ["M9", 137.480, 167.230],
  ["M9", 137.480, 169.230],
  ["M9", 137.480, 171.230],
  ["M9", 137.480, 173.230],
  ["M9", 137.480, 175.230],
  ["M9", 137.480, 177.230],
  ["M9", 199.080, 11.230],
  ["M9", 199.080, 13.230],
  ["M9", 199.080, 15.230],
  ["M9", 199.080, 17.230],
  ["M9", 199.080, 19.230],
  ["M9", 199.080, 21.230],
  ["M9", 199.080, 23.230],
  ["M9", 199.080, 25.230],
  ["M9", 199.080, 27.230],
  ["M9", 193.480, 11.230],
  ["M9", 193.480, 13.230],
  ["M9", 193.480, 15.230],
  ["M9", 193.480, 17.230],
  ["M9", 193.480, 19.230],
  ["M9", 193.480, 21.230],
  ["M9", 193.480, 23.230],
  ["M9", 193.480, 25.230],
  ["M9", 193.480, 27.230],
  ["M9", 187.880, 11.230],
  ["M9", 187.880, 13.230],
  ["M9", 187.880, 15.230],
  ["M9", 187.880, 17.230],
  ["M9", 187.880, 19.230],
  ["M9", 187.880, 21.230],
  ["M9", 187.880, 23.230],
  ["M9", 187.880, 25.230],
  ["M9", 187.880, 27.230],
  ["M9", 199.080, 111.230],
  ["M9", 199.080, 113.230],
  ["M9", 199.080, 115.230],
  ["M9", 199.080, 117.230],
  ["M9", 199.080, 119.230],
  ["M9", 199.080, 121.230],
  ["M9", 199.080, 123.230],
  ["M9", 199.080, 125.230],
  ["M9", 199.080, 127.230],
  ["M9", 193.480, 111.230],
  ["M9", 193.480, 113.230],
  ["M9", 193.480, 115.230],
  ["M9", 193.480, 117.230],
  ["M9", 193.480, 119.230],
  ["M9", 193.480, 121.230],
  ["M9", 193.480, 123.230],
  ["M9", 193.480, 125.230],
  ["M9", 193.480, 127.230],
  ["M9", 187.880, 111.230],
  ["M9", 187.880, 113.230],
  ["M9", 187.880, 115.230],
  ["M9", 187.880, 117.230],
  ["M9", 187.880, 119.230],
  ["M9", 187.880, 121.230],
  ["M9", 187.880, 123.230],
  ["M9", 187.880, 125.230],
  ["M9", 187.880, 127.230],
  ["M9", 243.880, 61.230],
  ["M9", 243.880, 63.230],
  ["M9", 243.880, 65.230],
  ["M9", 243.880, 67.230],
  ["M9", 243.880, 69.230],
  ["M9", 243.880, 71.230],
  ["M9", 243.880, 73.230],
  ["M9", 243.880, 75.230],
  ["M9", 243.880, 77.230],
  ["M9", 238.280, 61.230],
  ["M9", 238.280, 63.230],
  ["M9", 238.280, 65.230],
  ["M9", 238.280, 67.230],
  ["M9", 238.280, 69.230],
  ["M9", 238.280, 71.230],
  ["M9", 238.280, 73.230],
  ["M9", 238.280, 75.230],
  ["M9", 238.280, 77.230],
  ["M9", 243.880, 161.230],
  ["M9", 243.880, 163.230],
  ["M9", 243.880, 165.230],
  ["M9", 243.880, 167.230],
  ["M9", 243.880, 169.230],
  ["M9", 243.880, 171.230],
  ["M9", 243.880, 173.230],
  ["M9", 243.880, 175.230],
  ["M9", 243.880, 177.230],
  ["M9", 238.280, 161.230],
  ["M9", 238.280, 163.230],
  ["M9", 238.280, 165.230],
  ["M9", 238.280, 167.230],
  ["M9", 238.280, 169.230],
  ["M9", 238.280, 171.230],
  ["M9", 238.280, 173.230],
  ["M9", 238.280, 175.230],
  ["M9", 238.280, 177.230],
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

# DIRECTED BENCH
# Checks that need a register or a directory way in a known state, which the locked bench's
# runs do not set up: the high halves of ISSUED and HANDLERS read 0 after a reset, and a full
# set gives up its ways in the order of the victim pointer.
[[extra_bench]]
top = "home_engine_directed_tb"
files = ["tb/he_ring_if.sv", "tb/he_ref_model.sv", "tb/he_tb_pkg.sv", "tests/home_engine_directed_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=counters", "+test=victim_order"]

# FAULTS
# One-line faults of the RTL that the locked bench's runs pass. The sign-off command runs the
# directed bench only within coverage and mutants, so each fault is judged by the project's own
# run of it, make directed, which must fail with the directed bench's message.
[[fault]]
name = "victim_pointer_down"
patch = "tests/faults/victim_pointer_down.patch"
command = "make directed THREADS=2"
says = "evicted line"

[[fault]]
name = "issued_high_reset_ones"
patch = "tests/faults/issued_high_reset_ones.patch"
command = "make directed THREADS=2"
says = "reads ffff after the power-on reset"
