# Both corners are loaded, so that hold is repaired at FF too, where the slices' views are fast.
set top_corners {SS FF}
set ::clock_tree_built 1
set top_stage_in shift_hold
source flow/top/load.tcl

# GLOBAL ROUTE
# Signals route on M2 to M7, with a fifth of each layer held back for the detailed router.
# The router reports overflow without failing. An edge whose use exceeds its whole track
# count stops the run here. Edges over the held-back capacity only are counted and left to
# the detailed router. The router rounds the held-back capacity down, so an edge of capacity
# c has at least c / 0.8 tracks, rounded up.
set route_adjustment 0.2
set_global_routing_layer_adjustment M2-M7 $route_adjustment
proc global_route_clean {report} {
  global route_adjustment
  file delete $report
  global_route -verbose -congestion_report_file $report
  set text ""
  if {[file exists $report]} {
    set file [open $report]
    set text [read $file]
    close $file
  }
  set over 0
  set short 0
  foreach {line capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
    incr over
    if {$usage > ceil($capacity / (1 - $route_adjustment) - 1e-6)} {
      incr short
    }
  }
  if {$short} {
    error "global route: $short gcell edges use more than all their tracks"
  }
  puts "global route: $over gcell edges over the held-back capacity, none over all their tracks"
}
global_route_clean $top_build/global_route_congestion.rpt

# TIMING REPAIR
# Hold keeps 8 ps in hand at both corners. Of the ends within 30 ps of hold here, routing took
# up to 5 ps from 99% and up to 18 ps from the rest, and the routed ECO repairs those.
estimate_parasitics -global_routing
read_port_budgets
repair_design
repair_timing -setup -setup_margin 10
repair_hold 8
detailed_placement
check_placement
connect_supplies
global_route_clean $top_build/global_route_repaired.rpt

# REPORTS
estimate_parasitics -global_routing
source flow/common/report_stage.tcl
source flow/top/clock_balance.tcl

save_stage global_route
