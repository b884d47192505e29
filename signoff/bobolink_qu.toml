# The supply feed points of the assumed bump map (Bobolink-QU integration, Power and bumps) are
# generated from the power grid by scripts/bump_sources.tcl. The modes and the slice's views are
# shared with late change 1, and the other macros, the crossings and the goals with the speed grade too.
include = ["signoff/bobolink_qu.limits.toml", "signoff/bobolink_qu.bumps.toml", "signoff/bobolink_qu.release.toml",
  "signoff/bobolink_qu.shared.toml", "signoff/bobolink_qu.faults.toml"]
design = "design.json"

[files]
synth = "build/synth/bobolink_qu/bobolink_qu.v"
def = "build/top/route.def"
gds = "build/top/bobolink_qu.gds"
