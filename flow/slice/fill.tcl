set build $::env(SLICE_BUILD)
set stage_in $build/7_global_route.odb
set sdc_file $::env(SLICE_SDC)
set ::clock_tree_built 1
source flow/common/open.tcl

# FILLERS
# Fillers and decaps go in before detailed routing, so that the router sees their M1 and no
# decap lands next to a finished wire.
filler_placement $kit_fillers
check_placement
connect_supplies

write_db $build/8_fill.odb
