# Times the placed top in one sign-off mode at SS, named by REPORT_MODE.
set top_stage_in place
set top_sdc_mode $::env(REPORT_MODE)
source flow/top/load.tcl

estimate_parasitics -placement
source flow/common/report_stage.tcl

# Worst endpoints of each clock, the core clock first
foreach group {clk ring_clk sensor_clk} {
  report_checks -path_delay max -path_group $group -group_path_count 20 -endpoint_path_count 1 -format end
}
report_checks -path_delay max -path_group {path delay} -group_path_count 10 -endpoint_path_count 1 -format end
