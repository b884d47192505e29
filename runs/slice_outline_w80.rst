Slice outline for 80 waiter entries
===================================

The RTL now has ``WAITERS = 80``, and the spine grew from 30 to 45 um in
``top_place_spine30``. The slice outline of 64.8 x 119.88 um no longer holds the netlist at
52%, and with the taller spine the die would come out 3.6 times as wide as tall. We derived a
new outline from the synthesized area, so that the slice starts at 52% with its scan flops and
the die stays about four times as wide as tall.

RTL: ``551c755`` with uncommitted RTL changes (``WAITERS = 80`` in ``qu_pkg``; the slice's own
files unchanged).

Commands::

    make synth-slice BUILD=build/pd2
    make slice-floorplan top-floorplan BUILD=build/pd2

Slice area
----------

=====================================  ===========
Item                                   Value
=====================================  ===========
cells, SRAMs included                  18,230
registers                              8,342
area after synthesis                   4,177.1 um2
of which the two SRAMs                 550.4 um2
scan flops, 8,342 x 0.0729 um2         +608.1 um2
area with scan flops                   4,785.2 um2
at 52% utilization                     9,202 um2
=====================================  ===========

Every ``DFFHQNx*`` becomes the ``SDFHx*`` of the same drive, which is 0.27 um (five sites)
wider at every drive, so each swap adds 0.0729 um2.

Die
---

Eight slices leave seven gaps along the row: six 6 um channels and the 44 um sensor bay.
With 4 um at each end, a 45.09 um spine (45 um snapped to the 0.27 um rows) and the 1.08 um
core margin, a slice of w x h um gives

- die width 8w + 6 x 6 + 44 + 2 x 4 = 8w + 88,
- die height h + 45.09 + 1.08 = h + 46.17.

A width of four times the height gives w = h/2 + 12.09, and with w x h = 9,202 um2 the
slice comes to h = 124.1 um and w = 74.1 um. We snapped the width to 74.304 um (172 steps of
0.432 um, a whole number of sites and of the M3 and M5 track steps at which the top places
the slices) and the height to 124.2 um (460 rows).

=============================  =====================  =====================
Figure                         Before                 After
=============================  =====================  =====================
slice outline                  64.8 x 119.88 um       74.304 x 124.2 um
slice area                     7,768 um2              9,228 um2
utilization, scan netlist      61.6%                  51.9%
die (floorplan log)            606.5 x 166.1 um       682.56 x 170.64 um
aspect                         3.65                   4.00
sensor centre to block centre  33.0 um                35.3 um
=============================  =====================  =====================

The first estimate of 75 x 122 um would give a 688.5 x 168.5 um die, 4.09 to 1. The taller
die puts the sensor 35.3 um from the block's centre (floorplan check), still within the
limit of 40 um. Each slice keeps 53.6 um between its SRAMs for its 395 pins.

After placement the standard cells fill 52.7% of the slice's rows (``make check-floorplan``),
and the design area is 5,032 um2 placed and 5,246 um2 after the clock tree (55% and 57% of
the outline, SRAMs included).

Not checked
-----------

The derivation uses the synthesis area and the kit's cell sizes. The outline joins the
sign-off limits at RTL freeze, not here.
