# Both corners, in the shift mode, where test_mode clocks the sensor domain from ring_clk.
set top_corners {SS FF}
set ::clock_tree_built 1
set top_stage_in cts
set top_sdc_mode scan_shift
source flow/top/load.tcl

# SHIFT HOLD REPAIR
# The layout mode holds test_mode at 0, so the sensor branch of the clock mux is timed only
# from the sensor's clock there. In shift the chain hops from ring-domain flops into that
# branch, which arrives about 200 ps late, and those hops get their hold buffers here.
estimate_parasitics -placement
read_port_budgets
repair_hold 8
detailed_placement
check_placement

save_stage shift_hold
