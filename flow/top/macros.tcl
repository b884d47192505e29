set top_stage_in floorplan
source flow/top/load.tcl

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]

source flow/top/outline.tcl

proc master_size {inst} {
  set master [[ord::get_db_block] findInst [get_full_name $inst]]
  set master [$master getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# SENSOR
# The sensor's centre lies at half the width, across the spine's north edge. Its origin
# snaps to the M6 pitch so that its east pins meet the M6 tracks.
set sensor [get_cells -filter "ref_name == thermal_droop_sensor"]
lassign [master_size $sensor] sensor_width sensor_height
set sensor_x [snap [expr {$die_width / 2 - $sensor_width / 2}] 0.144]
set sensor_y [snap [expr {$sensor_centre_y - $sensor_height / 2}] 0.064]
place_macro -macro_name [get_full_name $sensor] -location [list $sensor_x $sensor_y] -orientation R0 -exact

# Rows end at the sensor's 5 um halo, so no rail is drawn in its keep-out. Beneath it they
# stop one row lower, since a rail that touches the keep-out gets no via stack to M5.
cut_rows -halo_width_x $sensor_halo -halo_width_y [expr {$sensor_halo + 0.27}]

# SLICES
# Slice k sits above core k's pins. The origins snap to 0.144 um, a common step of the
# M3 and M5 tracks, so that the slice pins land on the top's tracks.
set slice_y [snap $spine 0.27]
set slices [get_cells -filter "ref_name == qu_slice"]
if {[llength $slices] != 8} {
  error "expected eight slices, found [llength $slices]"
}
foreach slice $slices {
  regexp {(\d+)$} [get_full_name $slice] -> k
  lassign [master_size $slice] slice_width
  set x [expr {$edge + $k * ($slice_width + $channel)}]
  if {$k >= 4} {
    set x [expr {$x + $bay - $channel}]
  }
  place_macro -macro_name [get_full_name $slice] -location [list [snap $x 0.144] $slice_y] -orientation R0 -exact
}

# Rows end 3 um beside the slices, which keeps the 6 um channels free of cells.
cut_rows -halo_width_x 3 -halo_width_y 0.54

# SENSOR BAY
# The bay reaches the spine on M2 to M5 only through the lanes beside the keep-out, so the
# lanes carry wires and no cells. Rows above the keep-out stay for the logic around the sensor.
set bay_west [[$block findInst u_slice3] getBBox]
set bay_east [[$block findInst u_slice4] getBBox]
set sensor_box [[$block findInst [get_full_name $sensor]] getBBox]
set lane_y1 [$bay_west yMin]
set lane_y2 [expr {[$sensor_box yMax] + [ord::microns_to_dbu $sensor_halo]}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= [$bay_west xMax] && [$box xMax] <= [$bay_east xMin] &&
      [$box yMin] >= $lane_y1 && [$box yMax] <= $lane_y2} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "sensor bay: $removed rows removed from the lanes beside the keep-out"

foreach inst [concat $slices $sensor] {
  [$block findInst [get_full_name $inst]] setPlacementStatus LOCKED
}

# MACRO CHECK
# Slices and sensor sit on the 0.144 um step of the M3 and M5 tracks.
check_macros 0.144 0

save_stage macros
