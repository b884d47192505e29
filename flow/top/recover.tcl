# Setup is judged at SS and hold at FF, on the routed top's extracted wires, in the functional mode.
set top_corners {SS FF}
set ::clock_tree_built 1
set top_stage_in route
set top_sdc_mode func
source flow/top/load.tcl
read_spef -corner SS $top_build/route.spef
read_spef -corner FF $top_build/route.spef
read_port_budgets
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR AND RECOVERY ON THE ROUTED TOP
# Each round repairs setup, then hold, on the extracted wires, routes the touched nets again and
# extracts them, and a round that loses is undone. Hold buffers that the routed wires left in
# surplus on late port paths come out in setup repair, and hold may take the kit's delay cells.
# The first round gives the slack above the margin back for area and power. The margins are the
# hold ECO's 3 ps and 10 ps of setup for the port budgets' reference register, which the
# sign-off picks on its own extraction.
remove_fillers
unset_dont_use $hold_delay_cells
repair_routed_timing -setup_margin 10 -hold_margin 3 -recover \
  -extract_args [list -ext_model_file $kit_dir/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
set_dont_use $hold_delay_cells

# FILLERS
# Fillers go back into the gaps, and the router checks the wiring beside them.
filler_placement $kit_fillers
connect_supplies
detailed_route -output_drc $top_build/recover_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# ROUTE CHECKS
set markers [detailed_route_num_drvs]
if {$markers} {
  error "recover: $markers violations left"
}
set antennas [check_antennas]
if {$antennas} {
  error "recover: $antennas antenna violations"
}
check_placement
connect_supplies
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_stage recover
write_def $top_build/recover.def
write_verilog $top_build/recover.v
