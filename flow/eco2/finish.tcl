# Reads the spliced DEF into a database of its own and checks the route: the router's markers,
# opens and antennas over the whole top.
source flow/common/kit.tcl
source flow/common/checks.tcl
set eco_build $::env(ECO_BUILD)
set eco_tag [file tail $eco_build]

read_lef -tech $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef -library $lef
}
read_lef -library $::env(SLICE_LEF)
read_lef -library views/thermal_droop_sensor.lef
read_def $eco_build/route.def
set_routing_layers -signal M2-M7 -clock M4-M7

# ROUTE CHECKS
detailed_route -check_only -output_drc $eco_build/route_drc.rpt
set markers [detailed_route_num_drvs]
puts "$eco_tag: $markers router markers"
set opens [check_wiring]
puts "$eco_tag: $opens wiring faults"
set antennas [check_antennas]
puts "$eco_tag: $antennas antenna violations"
check_placement

write_db $eco_build/route.odb
write_verilog $eco_build/route.v
