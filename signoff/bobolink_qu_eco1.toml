# Late change 1 (Bobolink-QU architecture, Late change 1) as an ECO on release 1.0's routed top: the
# same limits, bumps, modes, macros and crossings as bobolink_qu, with the patched RTL and bench.
include = ["signoff/bobolink_qu.limits.toml", "signoff/bobolink_qu.bumps.toml", "signoff/bobolink_qu.shared.toml", "signoff/bobolink_qu_eco1.faults.toml"]
design = "designs/bobolink_qu_eco1.json"

[files]
synth = "build/eco1/synth/bobolink_qu.v"
def = "build/eco1/route.def"
gds = "build/eco1/bobolink_qu.gds"
