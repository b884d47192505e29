# Speed grade 1.0 GHz: release 1.1's RTL and bench, built afresh at a 1.0 ns core clock in
# build/g1000. The macros other than the slice, the crossings and the goals are the releases'.
# The supply feed points follow the grade's own grid on the same bump map. The fault cases are
# release 1.1's, planted in the same patched copy.
include = ["signoff/bobolink_qu_1000.limits.toml", "signoff/bobolink_qu_1000.bumps.toml", "signoff/bobolink_qu.shared.toml",
  "signoff/bobolink_qu_eco1.faults.toml"]
design = "designs/bobolink_qu_1000.json"

[files]
synth = "build/g1000/synth/bobolink_qu/bobolink_qu.v"
def = "build/g1000/top/route.def"
gds = "build/g1000/top/bobolink_qu.gds"

[[mode]]
name = "func"
sdc = ["constraints/bobolink_qu_1000.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/bobolink_qu_1000.sdc"]

# The grade's slice, bound to its own whole sign-off run
[[macro]]
name = "qu_slice"
lef = "build/g1000/slice/views/qu_slice.lef"
gds = "build/g1000/slice/qu_slice.gds"
report = "build/signoff_slice_1000/report.json"
lib = { SS = "build/g1000/slice/views/qu_slice_SS.lib", TT = "build/g1000/slice/views/qu_slice_TT.lib", FF = "build/g1000/slice/views/qu_slice_FF.lib" }
