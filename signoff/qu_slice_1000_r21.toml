# Release 2.1's baseline of power: release 2.0's slice (the grade's, as built and released) tested
# where it stands in release 2.1, inside release 2.1's top RTL and bench (release 2.1's patched
# copy). The released qu_slice_1000 reads release 1.1's top and bench; this configuration measures
# the same layout on release 2.1's workload, so that the whole unit's baseline counts its slices
# on the workload that it runs. Its fault cases are the grade slice's, planted in that copy.
include = ["signoff/qu_slice_1000.limits.toml"]
design = "designs/qu_slice_1000_r21.json"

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
synth = "build/g1000/synth/qu_slice/qu_slice.v"
def = "build/g1000/slice/9_route.def"
gds = "build/g1000/slice/qu_slice.gds"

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

[[fault]]
name = "find_first_not_one_hot"
build = "patch -p1 --batch -d build/eco2/src < tests/cases/find_first_not_one_hot.patch"
fails = "bench:run/test=park_wake"

[[fault]]
name = "waiter_table_slow_replay"
build = "patch -p1 --batch -d build/eco2/src < tests/cases/waiter_table_slow_replay.patch"
fails = "bench:run/test=retry_room"
