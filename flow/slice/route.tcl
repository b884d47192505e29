set build $::env(SLICE_BUILD)
set stage_in $build/8_fill.odb
set sdc_file $::env(SLICE_SDC)
set ::clock_tree_built 1
source flow/common/open.tcl

# DETAILED ROUTE
set_routing_layers -signal M2-M6 -clock M4-M6
global_route
detailed_route -output_drc $build/9_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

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
write_db $build/9_route.odb
write_def $build/9_route.def
write_verilog $build/9_route.v
