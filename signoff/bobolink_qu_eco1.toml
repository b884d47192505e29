# Late change 1 (Bobolink-QU architecture, Late change 1) as an ECO on release 1.0's routed top: the
# same limits, bumps, modes, macros and crossings as bobolink_qu, with the patched RTL and bench.
# The [frozen] table's except list is generated (make eco1-frozen-list). The fault cases of the
# change and of release 1.0's bench are planted in the patched copy.
include = ["signoff/bobolink_qu.limits.toml", "signoff/bobolink_qu.bumps.toml", "signoff/bobolink_qu.release.toml",
  "signoff/bobolink_qu.shared.toml", "signoff/bobolink_qu_eco1.frozen.toml", "signoff/bobolink_qu_eco1.faults.toml"]
design = "designs/bobolink_qu_eco1.json"

[files]
synth = "build/eco1/synth/bobolink_qu.v"
def = "build/eco1/route.def"
gds = "build/eco1/bobolink_qu.gds"

# FROZEN
# Release 1.0's routed top, which make rebuilds from the unchanged scripts.
[frozen]
start = "build/top/route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = """The ECO removes the gates of the released cones that no longer drive anything (the cells listed
by name), and adds the new registers of SENSOR_PEAK and the spare flops, which are new sinks of the
clock tree (the spare flops' clock pins are tied low). Fillers are taken out only around the new
cells and put back after; the check counts no filler."""

# GOALS OF THE CHANGE
# No released cell moves, and the slices stay the released hardened block (the levels check
# binds their GDS to the slice's own sign-off run).
[[goal]]
figure = "cells_moved"
max = 0
