# Release 2.2: release 2.1's function built afresh for power in build/lp, with the grade's
# constraints, macros, crossings and supply feed points. The slices count with the power of
# qu_slice_lp's own run. The fault cases are release 2.1's, planted in release 2.2's copy.
include = ["signoff/bobolink_qu_lp.limits.toml", "signoff/bobolink_qu_1000.bumps.toml", "signoff/bobolink_qu.shared.toml",
  "signoff/bobolink_qu_lp_released.faults.toml", "signoff/bobolink_qu_lp.faults.toml"]
design = "designs/bobolink_qu_lp.json"

[files]
synth = "build/lp/synth/bobolink_qu/bobolink_qu.v"
def = "build/lp/top/route.def"
gds = "build/lp/top/bobolink_qu.gds"

[[mode]]
name = "func"
sdc = ["constraints/bobolink_qu_1000_eco3.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/bobolink_qu_1000_eco3.sdc"]

# The grade's slice, bound to its own whole sign-off run
[[macro]]
name = "qu_slice"
lef = "build/lp/slice/views/qu_slice.lef"
gds = "build/lp/slice/qu_slice.gds"
report = "build/signoff_slice_lp/report.json"
lib = { SS = "build/lp/slice/views/qu_slice_SS.lib", TT = "build/lp/slice/views/qu_slice_TT.lib", FF = "build/lp/slice/views/qu_slice_FF.lib" }
