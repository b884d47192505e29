# Design repair of the new nets at SS, then hold repair at FF in func and in scan_shift, with
# the released cells and nets held. Each repair's buffers are placed among locked cells.
set ::clock_tree_built 1
set top_stage_in place
set top_sdc_mode func
if {$::env(REPAIR_STEP) eq "hold"} {
  set top_corners {FF}
  set top_stage_in repair
}
source flow/top/load.tcl
source flow/eco1/windows.tcl
source $top_build/cones.tcl
set block [ord::get_db_block]
set new_registers [lmap sink $eco_sinks {expr {[lindex $sink 1] eq "new" ? [lindex $sink 0] : [continue]}}]

proc new_buffers {before} {
  lmap inst [[ord::get_db_block] getInsts] {expr {[dict exists $before [$inst getName]] ? [continue] : $inst}}
}
proc names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}
proc place_buffers {before} {
  set added [new_buffers $before]
  puts "eco: [llength $added] buffers added"
  clear_windows $added
  place_new $added
  fill_windows
  return [llength $added]
}

set own [hold_released $new_registers]
foreach inst $own {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement

if {$::env(REPAIR_STEP) eq "design"} {
  # DESIGN REPAIR
  # The cones come from synthesis without wire buffers, and some of their nets run from the
  # sensor bay's readings to the ring words at the west end.
  set before [names]
  repair_design -slew_margin 10 -cap_margin 10
  place_buffers $before
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  release_held
  check_placement
  connect_supplies
  save_stage repair
} else {
  # HOLD REPAIR
  # 8 ps of margin at FF, as before routing in the release flow, in func and then in shift,
  # where a new chain hop may cross the sensor clock mux's late branch.
  foreach mode {func scan_shift} {
    set ::env(SDC_MODE) $mode
    read_constraints $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set before [names]
    unset_dont_use $::hold_delay_cells
    repair_timing -hold -hold_margin 8.0 -skip_cell_moves -skip_placing_again -skip_remap
    set_dont_use $::hold_delay_cells
    set added [place_buffers $before]
    puts "eco: $mode hold repair added $added buffers"
    report_worst_slack -min -digits 1
  }
  release_held
  check_placement
  connect_supplies
  save_stage hold
}
