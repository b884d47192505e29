# FLOORPLAN DIMENSIONS
# The outline follows from the slice abstract and these, in um: one row of eight slices
# above the spine, 6 um channels, and the sensor bay between slices 3 and 4.
# The spine is 45 um tall, not 30: at 30 the crossbars of the trial netlist overflowed
# global routing on a quarter of the die. The sensor then sits 7 um higher, still
# across the spine's north edge and 35 um from the block's centre.
set channel 6.0
set bay 44.0
set spine 45.0
set edge 4.0
set core_margin 1.08
set sensor_centre_y 50.0
set sensor_halo 5.0

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
