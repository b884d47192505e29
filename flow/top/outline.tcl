# FLOORPLAN DIMENSIONS
# The outline follows from the slice abstract and these, in um: one row of eight slices
# above the spine, 6 um channels, and the sensor bay between slices 3 and 4.
# The spine is 65 um tall: at 30 the crossbars of the trial netlist overflowed global
# routing on a quarter of the die, and at 45 and 55 the clock tree and repairs of the routed
# top left gcell edges over capacity on M2, M4 and M6. The sensor sits across
# the spine's north edge, 16.8 um from the block's centre. The bay is 60 um wide, so that
# 10 um lanes run beside the sensor's keep-out up to the bay above it.
set channel 6.0
set bay 60.0
set spine 65.0
set edge 4.0
set core_margin 1.08
set sensor_centre_y 75.0
set sensor_halo 5.0

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
