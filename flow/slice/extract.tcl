set build $::env(SLICE_BUILD)
set stage_in $build/9_route.odb
set sdc_file $::env(SLICE_SDC)
set ::clock_tree_built 1
source flow/common/open.tcl

# EXTRACTION
# The kit has one set of extraction rules, which serves every corner.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/9_route.spef
