set build $::env(SLICE_BUILD)
set stage_in $build/9_route.odb
set sdc_file $::env(SLICE_SDC)
set ::clock_tree_built 1
set corners {SS FF}
source flow/common/open.tcl

# PARASITICS
# The routed wires, extracted, price every path that recovery takes slack from.
foreach corner_name $corners {
  read_spef -corner $corner_name $build/9_route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# POWER RECOVERY
# Cells on the half of the paths with the most slack are sized down or moved to a higher
# threshold, down to a setup margin of 5 ps, which the repair raises by up to a percent of the
# period for the wires to come. Over all paths, two ends near the margin took every move back. Hold is then mended only at ends that recovery took below what the route left, up to
# the route stage's 10 ps. Ends that still meet that get no padding, which added 291 buffers
# here, 1.3% of the cells.
set hold_keep [expr {min(10.0, [worst_slack -min])}]
remove_fillers
repair_timing -recover_power 50 -setup_margin 5
repair_timing -hold -hold_margin $hold_keep -hold_missed_only
detailed_placement
check_placement

# ROUTE AGAIN
# Sizing moves pins, so every signal wire is laid again from new guides. Supply wiring stays.
# The slice's own M6 wires keep 0.3 um clear of the pin edge while they are laid. The top
# reaches a pin from M7 through a via stack whose M6 pad stands up to 0.05 um inside the edge,
# and a slice M6 wire 0.064 um inside it left 14 nm there, under M6.S.1.
set block [ord::get_db_block]
set die_width [[$block getDieArea] dx]
set edge_band [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] 0 0 $die_width [ord::microns_to_dbu 0.3]]
filler_placement $kit_fillers
connect_supplies
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route
detailed_route -output_drc $build/10_recover_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

odb::dbObstruction_destroy $edge_band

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

write_db $build/10_recover.odb
write_def $build/10_recover.def
write_verilog $build/10_recover.v

# EXTRACTION
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/10_recover.spef
