set ::clock_tree_built 1
set top_stage_in route
source flow/top/load.tcl

# EXTRACTION
# The kit has one set of extraction rules, which serves every corner.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $top_build/route.spef
