include = ["signoff/qu_slice.limits.toml", "signoff/qu_slice.faults.toml"]
design = "designs/qu_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/qu_slice.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/qu_slice.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The slice is tested where it stands, in the top's bench, which needs the sensor's model. Its
# views are named too, since every listed macro needs them.
[[macro]]
name = "thermal_droop_sensor"
lef = "views/thermal_droop_sensor.lef"
lib = { SS = "views/thermal_droop_sensor_ss.lib", TT = "views/thermal_droop_sensor_tt.lib", FF = "views/thermal_droop_sensor_ff.lib" }
model = ["models/thermal_droop_sensor_model.sv"]

[files]
synth = "build/synth/qu_slice/qu_slice.v"
def = "build/slice/9_route.def"
gds = "build/slice/qu_slice.gds"

# Slice budgets: the top keeps 65% of the cycle for the wire to and from the slice.
[[timing.port]]
name = "park_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.693]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.693]
output_ns = [0.0, 0.693]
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
