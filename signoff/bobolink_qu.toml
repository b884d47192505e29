include = "signoff/bobolink_qu.limits.toml"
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

# Bumps of the assumed bump map (Bobolink-QU integration, Power and bumps): VDD and VSS on a
# 50 um grid, each fed at three points on every M9 strap of its net under its 20 um pad.
# VDDA is fed under the bump at (325, 25) um, whose pad covers the west VDDA strap.
[power]
sources.VDD = [["M9", 29.284, 17.0], ["M9", 29.284, 25.0], ["M9", 29.284, 33.0], ["M9", 17.044, 17.0], ["M9", 17.044, 25.0], ["M9", 17.044, 33.0], ["M9", 127.204, 17.0], ["M9", 127.204, 25.0], ["M9", 127.204, 33.0], ["M9", 225.124, 17.0], ["M9", 225.124, 25.0], ["M9", 225.124, 33.0], ["M9", 433.204, 17.0], ["M9", 433.204, 25.0], ["M9", 433.204, 33.0], ["M9", 420.964, 17.0], ["M9", 420.964, 25.0], ["M9", 420.964, 33.0], ["M9", 531.124, 17.0], ["M9", 531.124, 25.0], ["M9", 531.124, 33.0], ["M9", 518.884, 17.0], ["M9", 518.884, 25.0], ["M9", 518.884, 33.0], ["M9", 78.244, 67.0], ["M9", 78.244, 75.0], ["M9", 78.244, 83.0], ["M9", 66.004, 67.0], ["M9", 66.004, 75.0], ["M9", 66.004, 83.0], ["M9", 176.164, 67.0], ["M9", 176.164, 75.0], ["M9", 176.164, 83.0], ["M9", 274.084, 67.0], ["M9", 274.084, 75.0], ["M9", 274.084, 83.0], ["M9", 384.244, 67.0], ["M9", 384.244, 75.0], ["M9", 384.244, 83.0], ["M9", 372.004, 67.0], ["M9", 372.004, 75.0], ["M9", 372.004, 83.0], ["M9", 482.164, 67.0], ["M9", 482.164, 75.0], ["M9", 482.164, 83.0], ["M9", 469.924, 67.0], ["M9", 469.924, 75.0], ["M9", 469.924, 83.0], ["M9", 580.084, 67.0], ["M9", 580.084, 75.0], ["M9", 580.084, 83.0], ["M9", 567.844, 67.0], ["M9", 567.844, 75.0], ["M9", 567.844, 83.0], ["M9", 29.284, 117.0], ["M9", 29.284, 125.0], ["M9", 29.284, 133.0], ["M9", 17.044, 117.0], ["M9", 17.044, 125.0], ["M9", 17.044, 133.0], ["M9", 127.204, 117.0], ["M9", 127.204, 125.0], ["M9", 127.204, 133.0], ["M9", 225.124, 117.0], ["M9", 225.124, 125.0], ["M9", 225.124, 133.0], ["M9", 323.044, 117.0], ["M9", 323.044, 125.0], ["M9", 323.044, 133.0], ["M9", 433.204, 117.0], ["M9", 433.204, 125.0], ["M9", 433.204, 133.0], ["M9", 420.964, 117.0], ["M9", 420.964, 125.0], ["M9", 420.964, 133.0], ["M9", 531.124, 117.0], ["M9", 531.124, 125.0], ["M9", 531.124, 133.0], ["M9", 518.884, 117.0], ["M9", 518.884, 125.0], ["M9", 518.884, 133.0]]
sources.VSS = [["M9", 84.364, 17.0], ["M9", 84.364, 25.0], ["M9", 84.364, 33.0], ["M9", 72.124, 17.0], ["M9", 72.124, 25.0], ["M9", 72.124, 33.0], ["M9", 182.284, 17.0], ["M9", 182.284, 25.0], ["M9", 182.284, 33.0], ["M9", 170.044, 17.0], ["M9", 170.044, 25.0], ["M9", 170.044, 33.0], ["M9", 378.124, 17.0], ["M9", 378.124, 25.0], ["M9", 378.124, 33.0], ["M9", 365.884, 17.0], ["M9", 365.884, 25.0], ["M9", 365.884, 33.0], ["M9", 476.044, 17.0], ["M9", 476.044, 25.0], ["M9", 476.044, 33.0], ["M9", 573.964, 17.0], ["M9", 573.964, 25.0], ["M9", 573.964, 33.0], ["M9", 23.164, 67.0], ["M9", 23.164, 75.0], ["M9", 23.164, 83.0], ["M9", 133.324, 67.0], ["M9", 133.324, 75.0], ["M9", 133.324, 83.0], ["M9", 121.084, 67.0], ["M9", 121.084, 75.0], ["M9", 121.084, 83.0], ["M9", 231.244, 67.0], ["M9", 231.244, 75.0], ["M9", 231.244, 83.0], ["M9", 219.004, 67.0], ["M9", 219.004, 75.0], ["M9", 219.004, 83.0], ["M9", 329.164, 75.0], ["M9", 329.164, 83.0], ["M9", 316.924, 67.0], ["M9", 316.924, 75.0], ["M9", 316.924, 83.0], ["M9", 427.084, 67.0], ["M9", 427.084, 75.0], ["M9", 427.084, 83.0], ["M9", 525.004, 67.0], ["M9", 525.004, 75.0], ["M9", 525.004, 83.0], ["M9", 84.364, 117.0], ["M9", 84.364, 125.0], ["M9", 84.364, 133.0], ["M9", 72.124, 117.0], ["M9", 72.124, 125.0], ["M9", 72.124, 133.0], ["M9", 182.284, 117.0], ["M9", 182.284, 125.0], ["M9", 182.284, 133.0], ["M9", 170.044, 117.0], ["M9", 170.044, 125.0], ["M9", 170.044, 133.0], ["M9", 280.204, 117.0], ["M9", 280.204, 125.0], ["M9", 280.204, 133.0], ["M9", 267.964, 117.0], ["M9", 267.964, 125.0], ["M9", 267.964, 133.0], ["M9", 378.124, 117.0], ["M9", 378.124, 125.0], ["M9", 378.124, 133.0], ["M9", 365.884, 117.0], ["M9", 365.884, 125.0], ["M9", 365.884, 133.0], ["M9", 476.044, 117.0], ["M9", 476.044, 125.0], ["M9", 476.044, 133.0], ["M9", 573.964, 117.0], ["M9", 573.964, 125.0], ["M9", 573.964, 133.0]]
sources.VDDA = [["M9", 326.104, 31.0], ["M9", 326.104, 33.0], ["M9", 326.104, 35.0]]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
