# Both corners are loaded, so that hold is repaired at FF too, where the slices' views are fast.
set top_corners {SS FF}
set ::clock_tree_built 1
set top_stage_in cts
source flow/top/load.tcl

# GLOBAL ROUTE
# Signals route on M2 to M7, with a fifth of each layer held back for the detailed router.
# The router reports overflow without failing, so any overflow stops the run here.
proc global_route_clean {args} {
  utl::teeStringBegin
  global_route -verbose {*}$args
  set text [utl::teeStringEnd]
  set overflow 0
  foreach {line edges} [regexp -all -line -inline {^Total\s.*/\s*(\d+)\s*$} $text] {
    set overflow $edges
  }
  if {$overflow} {
    error "global route: $overflow gcell edges over capacity"
  }
  puts "global route: no overflow"
}
set_global_routing_layer_adjustment M2-M7 0.2
global_route_clean -congestion_report_file $top_build/global_route_congestion.rpt

# TIMING REPAIR
# Hold keeps 10 ps in hand at both corners, as in the slice.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
connect_supplies
global_route_clean

# REPORTS
estimate_parasitics -global_routing
source flow/common/report_stage.tcl
source flow/top/clock_balance.tcl

save_stage global_route
