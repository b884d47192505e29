set build $::env(SLICE_BUILD)
set stage_in $build/6_cts.odb
set sdc_file $::env(SLICE_SDC)
set ::clock_tree_built 1
# The register file's hold time is the same at every corner, so hold is repaired at FF too.
set corners {SS FF}
source flow/common/open.tcl

# GLOBAL ROUTE
# Signals route on M2 to M6 and clocks on M4 to M6. A quarter of each layer is held back for
# the detailed router. Overflow stops the run here.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -verbose -congestion_report_file $build/7_congestion.rpt

# TIMING REPAIR
# Wires are now priced by their routes. Hold is repaired at both corners with 10 ps in hand,
# since flat timing at the top takes 4 to 6 ps from the slice.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
connect_supplies
global_route -verbose

# REPORTS
estimate_parasitics -global_routing
source flow/common/report_stage.tcl

write_db $build/7_global_route.odb
