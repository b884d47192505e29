set ::clock_tree_built 1
set top_stage_in global_route
source flow/top/load.tcl

# FILLERS
# Fillers and decaps go in before detailed routing, so that the router sees their M1. The
# sensor's keep-out has no rows, so it stays empty.
filler_placement $kit_fillers
check_placement
connect_supplies

save_stage fill
