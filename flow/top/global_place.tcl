set top_stage_in scan
source flow/top/load.tcl

# GLOBAL PLACEMENT
# The top's cells fill about a quarter of the free rows, so the density stays low to keep
# the spine's crossbar wiring apart. The crossbars squeeze past the sensor's keep-out
# corners, so placement also spreads cells where routes crowd.
global_placement -timing_driven -routability_driven -density 0.45

# SCAN CHAINS
source flow/top/stitch.tcl

# CONSTRAINT CHECK
check_constraints

save_stage global_place
