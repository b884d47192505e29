set build $::env(SLICE_BUILD)
set stage_in $build/5_place.odb
set sdc_file $::env(SLICE_SDC)
source flow/common/open.tcl

# CLOCK TREE
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set_propagated_clock [all_clocks]

# Port budgets now count from the built tree's mean arrival.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN ORDER
# The chains follow the built tree, ahead of any hold repair.
source flow/common/scan_reorder.tcl
estimate_parasitics -placement

# TIMING REPAIR
# Hold keeps 10 ps in hand, which flat timing of the top takes from the slice.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency
source flow/common/report_stage.tcl

write_db $build/6_cts.odb
write_def $build/6_cts.def
write_verilog $build/6_cts.v
