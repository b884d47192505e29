set build $::env(SLICE_BUILD)
set stage_in $build/3_pdn.odb
set sdc_file $::env(SLICE_SDC)
source flow/common/open.tcl

# MACROS
check_macros 0 0.27

# FIRST PLACEMENT
# A quick placement gives the flop locations that the scan chains follow.
global_placement -skip_io -density 0.65
source flow/common/scan_stitch.tcl

# CONSTRAINT CHECK
check_constraints

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -routability_driven -density 0.65
connect_supplies

write_db $build/4_global.odb
write_verilog $build/4_global.v
