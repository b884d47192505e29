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
sources.VDD = [["M9", 32.308, 17.0], ["M9", 32.308, 25.0], ["M9", 32.308, 33.0], ["M9", 20.068, 17.0], ["M9", 20.068, 25.0], ["M9", 20.068, 33.0], ["M9", 130.228, 17.0], ["M9", 130.228, 25.0], ["M9", 130.228, 33.0], ["M9", 117.988, 17.0], ["M9", 117.988, 25.0], ["M9", 117.988, 33.0], ["M9", 228.148, 17.0], ["M9", 228.148, 25.0], ["M9", 228.148, 33.0], ["M9", 215.908, 17.0], ["M9", 215.908, 25.0], ["M9", 215.908, 33.0], ["M9", 423.988, 17.0], ["M9", 423.988, 25.0], ["M9", 423.988, 33.0], ["M9", 534.148, 17.0], ["M9", 534.148, 25.0], ["M9", 534.148, 33.0], ["M9", 521.908, 17.0], ["M9", 521.908, 25.0], ["M9", 521.908, 33.0], ["M9", 81.268, 67.0], ["M9", 81.268, 75.0], ["M9", 81.268, 83.0], ["M9", 69.028, 67.0], ["M9", 69.028, 75.0], ["M9", 69.028, 83.0], ["M9", 179.188, 67.0], ["M9", 179.188, 75.0], ["M9", 179.188, 83.0], ["M9", 166.948, 67.0], ["M9", 166.948, 75.0], ["M9", 166.948, 83.0], ["M9", 277.108, 67.0], ["M9", 277.108, 75.0], ["M9", 277.108, 83.0], ["M9", 375.028, 67.0], ["M9", 375.028, 75.0], ["M9", 375.028, 83.0], ["M9", 472.948, 67.0], ["M9", 472.948, 75.0], ["M9", 472.948, 83.0], ["M9", 583.108, 67.0], ["M9", 583.108, 75.0], ["M9", 583.108, 83.0], ["M9", 570.868, 67.0], ["M9", 570.868, 75.0], ["M9", 570.868, 83.0], ["M9", 32.308, 117.0], ["M9", 32.308, 125.0], ["M9", 32.308, 133.0], ["M9", 20.068, 117.0], ["M9", 20.068, 125.0], ["M9", 20.068, 133.0], ["M9", 130.228, 117.0], ["M9", 130.228, 125.0], ["M9", 130.228, 133.0], ["M9", 117.988, 117.0], ["M9", 117.988, 125.0], ["M9", 117.988, 133.0], ["M9", 228.148, 117.0], ["M9", 228.148, 125.0], ["M9", 228.148, 133.0], ["M9", 215.908, 117.0], ["M9", 215.908, 125.0], ["M9", 215.908, 133.0], ["M9", 326.068, 117.0], ["M9", 326.068, 125.0], ["M9", 326.068, 133.0], ["M9", 423.988, 117.0], ["M9", 423.988, 125.0], ["M9", 423.988, 133.0], ["M9", 534.148, 117.0], ["M9", 534.148, 125.0], ["M9", 534.148, 133.0], ["M9", 521.908, 117.0], ["M9", 521.908, 125.0], ["M9", 521.908, 133.0]]
sources.VSS = [["M9", 75.148, 17.0], ["M9", 75.148, 25.0], ["M9", 75.148, 33.0], ["M9", 173.068, 17.0], ["M9", 173.068, 25.0], ["M9", 173.068, 33.0], ["M9", 381.148, 17.0], ["M9", 381.148, 25.0], ["M9", 381.148, 33.0], ["M9", 368.908, 17.0], ["M9", 368.908, 25.0], ["M9", 368.908, 33.0], ["M9", 479.068, 17.0], ["M9", 479.068, 25.0], ["M9", 479.068, 33.0], ["M9", 466.828, 17.0], ["M9", 466.828, 25.0], ["M9", 466.828, 33.0], ["M9", 576.988, 17.0], ["M9", 576.988, 25.0], ["M9", 576.988, 33.0], ["M9", 26.188, 67.0], ["M9", 26.188, 75.0], ["M9", 26.188, 83.0], ["M9", 124.108, 67.0], ["M9", 124.108, 75.0], ["M9", 124.108, 83.0], ["M9", 234.268, 67.0], ["M9", 234.268, 75.0], ["M9", 234.268, 83.0], ["M9", 222.028, 67.0], ["M9", 222.028, 75.0], ["M9", 222.028, 83.0], ["M9", 319.948, 67.0], ["M9", 319.948, 75.0], ["M9", 319.948, 83.0], ["M9", 430.108, 67.0], ["M9", 430.108, 75.0], ["M9", 430.108, 83.0], ["M9", 417.868, 67.0], ["M9", 417.868, 75.0], ["M9", 417.868, 83.0], ["M9", 528.028, 67.0], ["M9", 528.028, 75.0], ["M9", 528.028, 83.0], ["M9", 515.788, 67.0], ["M9", 515.788, 75.0], ["M9", 515.788, 83.0], ["M9", 75.148, 117.0], ["M9", 75.148, 125.0], ["M9", 75.148, 133.0], ["M9", 173.068, 117.0], ["M9", 173.068, 125.0], ["M9", 173.068, 133.0], ["M9", 283.228, 117.0], ["M9", 283.228, 125.0], ["M9", 283.228, 133.0], ["M9", 270.988, 117.0], ["M9", 270.988, 125.0], ["M9", 270.988, 133.0], ["M9", 381.148, 117.0], ["M9", 381.148, 125.0], ["M9", 381.148, 133.0], ["M9", 368.908, 117.0], ["M9", 368.908, 125.0], ["M9", 368.908, 133.0], ["M9", 479.068, 117.0], ["M9", 479.068, 125.0], ["M9", 479.068, 133.0], ["M9", 466.828, 117.0], ["M9", 466.828, 125.0], ["M9", 466.828, 133.0], ["M9", 576.988, 117.0], ["M9", 576.988, 125.0], ["M9", 576.988, 133.0]]
sources.VDDA = [["M9", 329.128, 17.0], ["M9", 329.128, 25.0], ["M9", 329.128, 33.0]]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
