# The supply feed points of the assumed bump map (Bobolink-QU integration, Power and bumps) are
# generated from the power grid by scripts/bump_sources.tcl. The modes, macros, crossings and goals
# are shared with late change 1.
include = ["signoff/bobolink_qu.limits.toml", "signoff/bobolink_qu.bumps.toml", "signoff/bobolink_qu.shared.toml", "signoff/bobolink_qu.faults.toml"]
design = "design.json"

[files]
synth = "build/synth/bobolink_qu/bobolink_qu.v"
def = "build/top/route.def"
gds = "build/top/bobolink_qu.gds"
