# Release 2.2, power recovery at 1.0 GHz: the speed grade's bars, and the whole unit's power.
kind = "block"
kit = "asap7"
# Twice the top's estimate of about 50,000 cells at synthesis.
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
# The whole workload run, from its start.
workload = "test=workload"
from_ns = 0.0
macro_mw = { thermal_droop_sensor = 0.84 }

[timing]
# Crossing and reset bounds stay under the 1.0 ns core period.
max_delay_ns = 0.9

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "sensor_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.032]

[[timing.port]]
name = "core*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "net_*"
modes = ["func"]
input_ns = [0.0, 0.58]
output_ns = [0.0, 0.58]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# One push and one pop per cycle at 1.0 GHz.
[[goal]]
figure = "bench_push_gbps"
min = 64.0

[[goal]]
figure = "bench_pop_gbps"
min = 64.0

[[goal]]
figure = "bench_pop_latency_cycles"
max = 12

# Outline fixed at RTL freeze: 733.104 x 183.60 um (3.99 to 1), eight slices at 52% beside the spine.
[[goal]]
figure = "die_area_um2"
min = 134530.0
max = 134665.0

# The whole unit on the workload at SS and 1.0 GHz, each slice at its own run's power:
# at most 161 mW, 10% below release 2.1's 179.2 mW.
[[goal]]
figure = "power_mw"
max = 161.0
