set top_stage_in pdn
source flow/top/load.tcl

# SCAN FLOPS
# Every flop of the top becomes its scan twin, with SE on scan_en. The reset synchronizers'
# flops, with their asynchronous clear, have no twin and stay out of the chains.
source flow/common/scan_swap.tcl

save_stage scan
