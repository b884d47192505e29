set ::clock_tree_built 1
set top_stage_in fill
source flow/top/load.tcl

# DETAILED ROUTE
global_route
detailed_route -output_drc $top_build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# ROUTE CHECKS
# A marker or an antenna violation stops the run.
set markers [detailed_route_num_drvs]
if {$markers} {
  error "route: $markers violations left"
}
set antennas [check_antennas]
if {$antennas} {
  error "route: $antennas antenna violations"
}
check_placement
connect_supplies

# The DEF is written before extraction, which drops the router's patches.
save_stage route
write_def $top_build/route.def
write_verilog $top_build/route.v
