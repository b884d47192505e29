set build $::env(SLICE_BUILD)
set stage_in $build/3_pdn.odb
set sdc_file constraints/qu_slice.sdc
source flow/common/open.tcl

# FIRST PLACEMENT
# A quick placement gives the flop locations that the scan chains follow.
global_placement -skip_io -density 0.65
source flow/common/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -routability_driven -density 0.65

write_db $build/4_global.odb
write_verilog $build/4_global.v
