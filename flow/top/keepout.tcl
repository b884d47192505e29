set top_stage_in macros
source flow/top/load.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SENSOR KEEP-OUT
# The sensor's body and its 5 um halo take no cell and no wire on M1 to M5. M6 crosses it
# east-west and M7 north-south.
source flow/top/outline.tcl
set sensor [$block findInst [get_full_name [get_cells -filter "ref_name == thermal_droop_sensor"]]]
set body [$sensor getBBox]
set margin [ord::microns_to_dbu $sensor_halo]
set x1 [expr {[$body xMin] - $margin}]
set y1 [expr {[$body yMin] - $margin}]
set x2 [expr {[$body xMax] + $margin}]
set y2 [expr {[$body yMax] + $margin}]

set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
$sensor setHalo $margin $margin $margin $margin

foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}

puts [format "keep-out: (%.3f %.3f) (%.3f %.3f) um" \
  [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
save_stage keepout
