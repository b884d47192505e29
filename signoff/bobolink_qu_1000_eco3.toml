# Late change 3 (Bobolink-QU plan, Late change 3) as a metal-only ECO on release 2.1's routed
# top: the grade's limits, bumps, macros and crossings, with the patched RTL and bench and the
# reset bound counted without clock insertion. The fault cases are release 2.1's and the
# change's, planted in its patched copy.
include = ["signoff/bobolink_qu_1000.limits.toml", "signoff/bobolink_qu_1000.bumps.toml", "signoff/bobolink_qu.shared.toml",
  "signoff/bobolink_qu_eco3_released.faults.toml", "signoff/bobolink_qu_eco3.faults.toml"]
design = "designs/bobolink_qu_1000_eco3.json"

[files]
synth = "build/eco3/synth/bobolink_qu.v"
def = "build/eco3/route.def"
gds = "build/eco3/bobolink_qu.gds"

[[mode]]
name = "func"
sdc = ["constraints/bobolink_qu_1000_eco3.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/bobolink_qu_1000_eco3.sdc"]

# The grade's slice, bound to its own whole sign-off run
[[macro]]
name = "qu_slice"
lef = "build/g1000/slice/views/qu_slice.lef"
gds = "build/g1000/slice/qu_slice.gds"
report = "build/signoff_slice_1000/report.json"
lib = { SS = "build/g1000/slice/views/qu_slice_SS.lib", TT = "build/g1000/slice/views/qu_slice_TT.lib", FF = "build/g1000/slice/views/qu_slice_FF.lib" }

# FROZEN
# Release 2.1's routed top, which make rebuilds from the unchanged scripts and checks against its
# digest. The change moves pins of placed gates from one net to another, and the touched nets are
# routed on M2 to M6, so M7 and everything above it stay.
[frozen]
start = "build/eco2/route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = """The change is made by connection alone: one input of each pending event bit's gate moves to
another net, and no cell, clock pin or spare changes."""

# GOALS OF THE CHANGE
# Metal only: no cell added, removed, resized or moved, fill included.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Late change 2's EVENT_HOLD flop, a spare on the spine, is set by the core reset through its
# synchronizer as every core-domain register is.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["spare_2_38"]
modes = ["func"]
reason = "asynchronous assertion through the core reset synchronizer into the EVENT_HOLD flop's synchronous set"
