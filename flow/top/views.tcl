# One corner a run, named by VIEW_CORNER, so that each model keeps its own clock-to-output.
# Port drivers would be counted into every arc of the model, so they stay out here.
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
set top_corners [list $::env(VIEW_CORNER)]
set top_stage_in route
set top_sdc_mode func
source flow/top/load.tcl

read_spef $top_build/route.spef
read_port_budgets
file mkdir $top_build/views
write_timing_model -library_name bobolink_qu_$::env(VIEW_CORNER) $top_build/views/bobolink_qu_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $top_build/views/bobolink_qu.lef
  write_sdc $top_build/views/bobolink_qu_func.sdc
}
