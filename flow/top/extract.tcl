set ::clock_tree_built 1
set top_stage_in $::env(EXTRACT_STAGE)
source flow/top/load.tcl

# EXTRACTION
# The kit has one set of extraction rules, which serves every corner.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $top_build/$top_stage_in.spef
