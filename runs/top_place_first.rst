First placed top
================

The top was placed with the slice abstract and timing view of the placed slice
(``build/slice/views``), the 45 um spine of ``top_place_spine30``, scan flops swapped in
and the four top chains stitched by location, by ``make top-place``. Timing is at SS with
ideal clocks, 5% OCV and the 32 ps setup uncertainty, under the layout mode of the
top's constraints (test_mode held low, scan_en free).

Results
-------

=============================  ==========================================
Figure                         Value
=============================  ==========================================
Die                            606.5 x 166.1 um
Cells (no taps)                74,125 (SLVT 6.4%)
Row utilization                39.2% of 29,255 um2
Core clock, functional paths   -16.6 ps (``u_port2.room_available``)
Worst setup, all groups        -5,705 ps
Worst hold (not repaired)      -4.5 ps
Global-route overflow          13,275 gcell edges, 2.1% of the die
Floorplan check                9 of 9 pass
=============================  ==========================================

The functional paths of the core clock come within 17 ps. The longest is the parking-room
test of ``qu_core_port``: from ``done_valid`` through a ripple of eight full adders (the
occupied and reserved counts summed and compared with ``WAITERS``) and an OR tree into
``room_available``, 1009 ps of logic in one cycle. A repeat of the same run read +2.5 ps
at ``u_port5.room_available``, so this path decides the top's margin, and the RTL should
keep the sum registered. The other misses are of three kinds, none in the functional
logic:

- ``u_sensor_if`` registers are reached by ``ring_clk`` as well as by the sensor clock.
  Synthesis mapped the clock select of ``qu_clock_mux`` to an OA222 whose third term
  (``ring_clk`` or ``clk_out``) passes ``ring_clk`` whatever the select, so holding
  test_mode low does not stop it. The reading then meets the 1 ns bound from the sensor
  clock to the ring clock at 6.6 ns::

    u_sensor/clk_out (thermal_droop_sensor)          0.0
    u_sensor/code_valid (thermal_droop_sensor)    6600.0
    u_sensor_if.sensor_code[3]$_DFFE_PP_/D        6694.7   slack -5736.2

  (from the first run; -5,705 ps in the last)

  The clock select should be a kit cell instantiated in the wrapper, as the clock gate is.

- scan_en into the slices (-247 ps at ``u_slice7/scan_en``) and into the sensor-domain
  scan flops (-369 ps). The layout mode gives scan_en the whole core cycle, while the
  slice view asks for it about 770 ps before the edge, the setup of its own enable tree. In
  shift the cycle is 10 ns.

- The slice chains' ends on the west edge: ``scan_out[14]`` from slice 7 (-38 ps) and
  ``u_slice7/scan_in[0]`` (-8 ps) cross 550 um within the 430 ps port budget. These
  ports carry data only in shift.

The congestion report of ``make top-congestion`` (guide length in the sensor's column)
shows the crossbars over the sensor on M6 and beneath it on M4, as planned::

  layer  over_keepout_um  below_keepout_um
  M4               288.5           21309.4
  M6             16350.2           12477.7
  M7              4406.5              699.9

The few hundred microns on M2 to M5 over the keep-out are gcells on its edges; the
keep-out itself carries routing blockages on M1 to M5, and no cell or supply wire of those
layers lies in it.

Not checked here: clock tree, detailed routing, hold repair, the power grid's drop (VDD
and VDDA), and a shift simulation of the chains. The picture is ``build/top/place.png``.
