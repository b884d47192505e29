# Opens a saved stage with the libraries of one corner and the constraints of one mode.
# Callers set stage_in and sdc_file, and may set corner (SS), sdc_mode (layout) and, behind
# the clock tree, ::clock_tree_built.
source flow/common/kit.tcl
if {![info exists corner]} {
  set corner SS
}
if {![info exists sdc_mode]} {
  set sdc_mode layout
}

foreach lib $kit_libs($corner) {
  read_liberty $lib
}
read_liberty $kit_sram_lib
read_db $stage_in

set ::env(SDC_MODE) $sdc_mode
read_sdc $sdc_file
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $kit_dir/setRC.tcl
set_dont_use $kit_dont_use
