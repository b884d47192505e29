# One corner a run, named by VIEW_CORNER, so that each model keeps its own clock-to-output.
set build $::env(SLICE_BUILD)
set corner $::env(VIEW_CORNER)
set stage_in $build/$::env(VIEW_STAGE).odb
set sdc_file $::env(SLICE_SDC)

# Port drivers would be counted into every arc of the model, so they stay out here.
set ::env(SDC_NO_DRIVERS) 1
# Stages from the clock tree on (6 and up) time propagated clocks.
set ::clock_tree_built [expr {[scan $stage_in $build/%d] >= 6}]
source flow/common/open.tcl
file mkdir $build/views

# Routed stages are timed on their extracted parasitics.
if {[file exists $build/$::env(VIEW_STAGE).spef]} {
  read_spef $build/$::env(VIEW_STAGE).spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name qu_slice_$corner $build/views/qu_slice_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/qu_slice.lef
}
