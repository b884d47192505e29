Top placement with a 30 um spine
================================

The first placed top used the planned outline: a 30 um spine under the row of slices,
a 606.5 x 150.9 um die, and the sensor centred 43 um up. The slices entered as a stand-in
abstract of the planned size (64.8 x 119.9 um, pins on the south edge, budgets of 35% of
the period), because the slice views did not exist yet. The netlist was the trial
synthesis of the top, 65,332 cells with 16,450 flops.

Placement closed, but global routing of the placed top did not come near. Signals cross
the block east-west only in the spine, on M2, M4 and M6, since the slices take M1 to M6
and M7 runs north-south. At 30 um the spine has about 1,900 horizontal tracks, and by a
count of the port widths the crossbars, the port links and the result lanes need about
1,700 in each half, besides the local wiring. The centre logic above the sensor can be reached only over the keep-out
or through the 2 um left between it and the slices.

Overflow by spine height, each run with the same netlist and settings (``make top-place
top-congestion`` with ``spine`` and ``sensor_centre_y`` changed in
``flow/top/outline.tcl``; overflow is the count of gcell edges over capacity in the
global-route summary):

==========  ==========  ============  ===========  ================
Spine (um)  Die (um)    Sensor y (um) Overflow     Die over 100%
==========  ==========  ============  ===========  ================
30          606 x 151   43            278,102      26%
40          606 x 161   45            31,211       5%
45          606 x 166   50            15,892       2%
==========  ==========  ============  ===========  ================

We took 45 um. The sensor moved up to 50 um so that its keep-out (30 to 70 um) still
crosses the spine's north edge, and its centre lies 33 um from the block's centre,
against the limit of 40. The die is 3.65 times as wide as tall.

Left open: the hottest gcells stay at the entrances of the sensor bay, beside the
corners of the keep-out, at about twice their capacity. The top is 3.6 times its
estimated size, and a smaller top netlist would ease them more than a taller spine.
