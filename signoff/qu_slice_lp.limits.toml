# Release 2.2, power recovery at 1.0 GHz: the speed grade's bars for the slice.
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
# The whole workload run, from its start.
workload = "test=workload"
from_ns = 0.0
# 3 mW at 937.5 MHz, scaled to 1.0 GHz.
macro_mw = { fakeregfile_128x64 = 3.2 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.032]

# Outline fixed at RTL freeze: 78.624 x 117.45 um, from 52% utilization of the slice rows.
[[goal]]
figure = "die_area_um2"
min = 9230.0
max = 9239.0
