# The modes and the hardened slice of releases 1.0 and 1.1, which read the release constraints and
# the slice of the release build.
[[mode]]
name = "func"
sdc = ["constraints/bobolink_qu.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/bobolink_qu.sdc"]

# The slice's whole sign-off run, on this GDS and RTL, binds the top's levels check.
[[macro]]
name = "qu_slice"
lef = "build/slice/views/qu_slice.lef"
gds = "build/slice/qu_slice.gds"
report = "build/signoff_slice/report.json"
lib = { SS = "build/slice/views/qu_slice_SS.lib", TT = "build/slice/views/qu_slice_TT.lib", FF = "build/slice/views/qu_slice_FF.lib" }
