source flow/common/kit.tcl
set top_build $::env(TOP_BUILD)
set stage $::env(PICTURE_STAGE)

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
read_lef $::env(SLICE_LEF)
read_lef views/thermal_droop_sensor.lef
read_def $top_build/$stage.def

# Cells and macros only: the supply grid would cover them.
set hide_supply {Nets/Power false}

# Whole block, then the sensor bay at a finer scale.
save_image -display_option $hide_supply -display_option {Nets/Ground false} -resolution 0.12 $top_build/$stage.png
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "thermal_droop_sensor"} {
    set box [$inst getBBox]
  }
}
set area [list \
  [expr {[ord::dbu_to_microns [$box xMin]] - 25}] [expr {[ord::dbu_to_microns [$box yMin]] - 25}] \
  [expr {[ord::dbu_to_microns [$box xMax]] + 25}] [expr {[ord::dbu_to_microns [$box yMax]] + 25}]]
save_image -display_option $hide_supply -display_option {Nets/Ground false} -area $area -resolution 0.08 $top_build/${stage}_sensor_bay.png
