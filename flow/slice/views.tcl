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
  # The abstract keeps the real shapes, bloated, so that the top's router can reach the M5
  # pins from M6 where the slice leaves room. A layer wholly blocked put every via above a pin
  # into the slice's obstruction. The top keeps its own wires out of the slice's interior.
  write_abstract_lef $build/views/qu_slice.lef
}
