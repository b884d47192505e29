set top_stage_in scan
source flow/top/load.tcl

# GLOBAL PLACEMENT
# The top's cells fill under half of the free rows, so the density stays moderate to keep
# the spine's crossbar wiring apart.
global_placement -timing_driven -density 0.55

# SCAN CHAINS
source flow/top/stitch.tcl

save_stage global_place
