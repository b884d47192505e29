# Release 2.2: release 2.1's function built afresh for power in build/lp, and tested where it
# stands, inside release 2.2's top RTL and the release 2.1 bench. The slice keeps the grade's
# budgets and outline.
include = ["signoff/qu_slice_lp.limits.toml", "signoff/qu_slice_lp.faults.toml"]
design = "designs/qu_slice_lp.json"

[[mode]]
name = "func"
sdc = ["constraints/qu_slice_1000.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/qu_slice_1000.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The top's bench needs the sensor's model, and every listed macro needs its views.
[[macro]]
name = "thermal_droop_sensor"
lef = "views/thermal_droop_sensor.lef"
lib = { SS = "views/thermal_droop_sensor_ss.lib", TT = "views/thermal_droop_sensor_tt.lib", FF = "views/thermal_droop_sensor_ff.lib" }
model = ["models/thermal_droop_sensor_model.sv"]

[files]
synth = "build/lp/synth/qu_slice/qu_slice.v"
def = "build/lp/slice/10_recover.def"
gds = "build/lp/slice/qu_slice.gds"

# Slice budgets: those of constraints/qu_slice_1000.sdc, 650 ps and 515 ps on the park inputs.
[[timing.port]]
name = "park_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# The slice outline is fixed at RTL freeze (Bobolink-QU plan, RTL freeze).
[[goal]]
figure = "die_width_um"
min = 78.62
max = 78.63

[[goal]]
figure = "die_height_um"
min = 117.44
max = 117.46

