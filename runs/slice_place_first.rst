First placement of the slice
============================

The slice netlist at ``WAITERS = 64`` was taken through floorplan, scan flop swap, power
grid, a first global placement, chain stitching by location, timing-driven global placement,
port buffers, design-rule and setup repair, and detailed placement. Clocks are ideal, so the
timing below carries scan flops, clock gates, 5% derates and the uncertainty, but no clock
tree.

Commands::

    make slice-place slice-timing

Floorplan
---------

The outline is 64.8 x 119.88 um (1,200 sites by 444 rows). Both SRAMs sit on the south edge,
flush with the west edge (mirrored) and with the east edge, their pins facing each other.
All 391 signal pins are on the south edge between the SRAMs, on M3 and M5: the port-bound
group (park, replay, done) in the west half, the clock, reset and scan pins in the middle,
and the centre-bound group (store, wake) in the east half.

The 6,740 flops became scan flops, and the two chains hold 3,370 each.

Results
-------

=====================================  ==================
Figure                                 Placed slice
=====================================  ==================
Setup WNS, func, SS                    +58.9 ps
Setup TNS, func, SS                    0
Hold WNS, func, SS (ideal clocks)      +2.2 ps
Setup WNS, scan_shift, SS              +5,685 ps
Global placement overflow              0.0999
Cells (taps and macros aside)          16,558
Design area                            4,177 um2 (54%)
SLVT share                             449 cells, 2.7%
=====================================  ==================

From the timing report in func mode::

    Startpoint: park_valid (input port clocked by clk)
    Endpoint: u_waiters.entry_valid[36]$_DFF_P_
        693.0  693.0 ^ input external delay
       52.4  860.1 ^ remap2702/Y (AND2x6_ASAP7_75t_SL)
                              58.9   slack (MET)

The latest path runs from ``park_valid`` through the allocation of a free entry to the entry
flags and the 64 clock-gate enables. It is the one input of the slice that reaches more than
a few gates before its register, and the clock gates will see it earlier once the tree is
built. The next paths are the replay outputs, straight from their registers.

The scan-stitched netlist is proved equal to the RTL with ``scan_en`` held low (``make
lec-slice-place``, 5 s). A copy with one AND gate turned into an OR fails the same proof.

Not checked
-----------

No clock tree, routing or extraction yet. Hold is judged by ideal clocks only. The early
sign-off check passed on this DEF with a scratch configuration that gave the slice port
budgets (0.693 ns in and out in func, 4 ns in shift); the project's own configuration has
to give them too.
