source flow/common/kit.tcl
source flow/common/checks.tcl

set top_build $::env(TOP_BUILD)

# VIEWS
read_lef -tech $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef -library $lef
}
read_lef -library $::env(SLICE_LEF)
read_lef -library views/thermal_droop_sensor.lef

# One corner (SS) by default. A list in top_corners loads each of them, for repairs that
# must hold at all. The slice views of a corner sit beside the SS one.
if {[info exists top_corners]} {
  define_corners {*}$top_corners
  foreach corner_name $top_corners {
    foreach lib $kit_libs($corner_name) {
      read_liberty -corner $corner_name $lib
    }
    read_liberty -corner $corner_name [string map [list _SS.lib _$corner_name.lib] $::env(SLICE_LIB)]
    read_liberty -corner $corner_name views/thermal_droop_sensor_[string tolower $corner_name].lib
  }
} else {
  foreach lib $kit_libs(SS) {
    read_liberty $lib
  }
  read_liberty $::env(SLICE_LIB)
  read_liberty views/thermal_droop_sensor_ss.lib
}

# DESIGN
if {$top_stage_in eq ""} {
  read_verilog $::env(TOP_NETLIST)
  link_design bobolink_qu
} else {
  read_db $top_build/$top_stage_in.odb
}

if {![info exists top_sdc_mode]} {
  set top_sdc_mode layout
}
set ::env(SDC_MODE) $top_sdc_mode
read_constraints $::env(TOP_SDC)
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

# The port budgets count from the register that lies nearest the mean clock arrival, which the
# SDC picks as it is read. Read before the stage's parasitics, it picked a register 47 ps early
# of the one that the sign-off picks, so stages read the SDC again once their wires are known.
proc read_port_budgets {} {
  read_constraints $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
}
set_dont_use $kit_dont_use

# Signals route on M2 to M7. M8 and M9 carry only power. The floorplan sets them once its
# tracks exist.
proc set_top_routing_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
if {$top_stage_in ne ""} {
  set_top_routing_layers
}

# Hold repair may take the kit's delay cells, which the cell choice bars elsewhere for their
# fractional drive. One HB4xp67 holds about as much as three BUFx2 at SS.
set hold_delay_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
proc repair_hold {margin} {
  unset_dont_use $::hold_delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_delay_cells
}

proc save_stage {name} {
  write_db $::top_build/$name.odb
}
