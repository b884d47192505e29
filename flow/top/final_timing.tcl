# Times the routed top on its extracted parasitics in one mode and corner, named by
# REPORT_MODE and REPORT_CORNER. The slices are timed by their views of that corner.
set ::clock_tree_built 1
set top_corners [list $::env(REPORT_CORNER)]
set top_stage_in route
set top_sdc_mode $::env(REPORT_MODE)
source flow/top/load.tcl

read_spef $top_build/route.spef
read_port_budgets
source flow/common/report_stage.tcl
report_clock_skew
report_clock_latency -include_internal_latency
if {$top_sdc_mode eq "func"} {
  source flow/top/clock_balance.tcl
}
