set build $::env(SLICE_BUILD)
set stage_in $build/1_floorplan.odb
set sdc_file $::env(SLICE_SDC)
source flow/common/open.tcl

source flow/common/scan_swap.tcl

write_db $build/2_scan.odb
