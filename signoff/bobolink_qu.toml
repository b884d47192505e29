# The supply feed points of the assumed bump map (Bobolink-QU integration, Power and bumps) are
# generated from the power grid by scripts/bump_sources.tcl.
include = ["signoff/bobolink_qu.limits.toml", "signoff/bobolink_qu.bumps.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/bobolink_qu.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/bobolink_qu.sdc"]

[[macro]]
name = "qu_slice"
lef = "build/slice/views/qu_slice.lef"
lib = { SS = "build/slice/views/qu_slice_SS.lib", TT = "build/slice/views/qu_slice_TT.lib", FF = "build/slice/views/qu_slice_FF.lib" }

[[macro]]
name = "thermal_droop_sensor"
lef = "views/thermal_droop_sensor.lef"
lib = { SS = "views/thermal_droop_sensor_ss.lib", TT = "views/thermal_droop_sensor_tt.lib", FF = "views/thermal_droop_sensor_ff.lib" }
model = ["models/thermal_droop_sensor_model.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[files]
synth = "build/synth/bobolink_qu/bobolink_qu.v"
def = "build/top/route.def"
gds = "build/top/bobolink_qu.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
