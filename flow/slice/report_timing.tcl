# Times a saved stage in one sign-off mode at one corner: REPORT_STAGE, REPORT_MODE, REPORT_CORNER.
set build $::env(SLICE_BUILD)
set stage_in $build/$::env(REPORT_STAGE).odb
set sdc_file $::env(SLICE_SDC)
set sdc_mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
# Stages from the clock tree on (6 and up) time propagated clocks.
set ::clock_tree_built [expr {[scan $stage_in $build/%d] >= 6}]
source flow/common/open.tcl

# Routed stages are timed on their extracted parasitics.
if {[file exists $build/$::env(REPORT_STAGE).spef]} {
  read_spef $build/$::env(REPORT_STAGE).spef
} else {
  estimate_parasitics -placement
}
source flow/common/report_stage.tcl
