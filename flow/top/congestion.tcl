set top_stage_in place
source flow/top/load.tcl

set block [ord::get_db_block]

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_report_file $top_build/congestion_markers.rpt

# ROUTES AT THE SENSOR
# Guide length by layer in the sensor's column: over its keep-out, and in the spine below it.
# The crossbars should cross on M6 over the keep-out and on M4 beneath it.
set sensor [$block findInst [get_full_name [get_cells -filter "ref_name == thermal_droop_sensor"]]]
set body [$sensor getBBox]
set margin [ord::microns_to_dbu 5.0]
set x1 [expr {[$body xMin] - $margin}]
set x2 [expr {[$body xMax] + $margin}]
set y1 [expr {[$body yMin] - $margin}]
set y2 [expr {[$body yMax] + $margin}]

set over [dict create]
set below [dict create]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set overlap [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
    if {$overlap <= 0} {
      continue
    }
    set layer [[$guide getLayer] getName]
    if {[$box yMin] < $y2 && [$box yMax] > $y1} {
      dict incr over $layer $overlap
    } elseif {[$box yMax] <= $y1} {
      dict incr below $layer $overlap
    }
  }
}

set report [open $top_build/congestion.rpt w]
puts $report [format "sensor keep-out (%.3f %.3f) (%.3f %.3f) um" \
  [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
puts $report "layer  over_keepout_um  below_keepout_um"
foreach layer {M2 M3 M4 M5 M6 M7} {
  set o [expr {[dict exists $over $layer] ? [dict get $over $layer] : 0}]
  set b [expr {[dict exists $below $layer] ? [dict get $below $layer] : 0}]
  puts $report [format "%-5s  %15.1f  %16.1f" $layer [ord::dbu_to_microns $o] [ord::dbu_to_microns $b]]
}
close $report

save_stage congestion
