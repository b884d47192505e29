# Opens a saved stage with the libraries of one corner and the constraints of one mode.
# Callers set stage_in and sdc_file, and may set corner (SS) or corners, sdc_mode (layout)
# and, behind the clock tree, ::clock_tree_built.
source flow/common/kit.tcl
source flow/common/checks.tcl
if {![info exists corner]} {
  set corner SS
}
if {![info exists sdc_mode]} {
  set sdc_mode layout
}

# A list of corners in corners loads each of them, for repairs that must hold at all.
if {[info exists corners]} {
  define_corners {*}$corners
  foreach corner_name $corners {
    foreach lib $kit_libs($corner_name) {
      read_liberty -corner $corner_name $lib
    }
    read_liberty -corner $corner_name $kit_sram_lib
  }
} else {
  foreach lib $kit_libs($corner) {
    read_liberty $lib
  }
  read_liberty $kit_sram_lib
}
read_db $stage_in

set ::env(SDC_MODE) $sdc_mode
read_constraints $sdc_file
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $kit_dir/setRC.tcl

# Clock wires are estimated on M5, where the trees are routed, not at the platform's mean. The
# layout tool's own settings come last, since its estimates may replace these.
set_wire_rc -clock -layer M5
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}
set_dont_use $kit_dont_use
