Top routing, first pass
=======================

The top of ``top_cts_first`` (spine 55 um, bay 50 um, slices 74.304 x 124.2 um) stopped in global
route after the clock tree with 108 gcell edges over capacity. We read the congestion markers and the
placement picture of each step, found the cause, and changed the floorplan, the slices' pins and
their abstract until the top reached detailed routing.

RTL and scripts: ``9d84b24`` with the changes below. Slice and top rebuilt from synthesis at each
step (``make slice-gds slice-views top-global-route``, then ``make top-route``).

Global route
------------

Overflow counts the gcell edges over the router's capacity, which holds back a fifth of each layer.

====  ==========================================================  ========  ===========================
Step  Change                                                      Overflow  Where
====  ==========================================================  ========  ===========================
0     as ``top_cts_first``                                        108       88 vertical at the mouths
                                                                            of the 5 um lanes beside
                                                                            the keep-out
1     no rows in the bay above the spine                          301       horizontal all along the
                                                                            spine's middle
2     bay 60 um, no rows in the lanes, sensor centre 65 um        45        lane mouths, spine top
3     step 2 and soft blockages at the lane mouths                108       horizontal M4 in the spine
4     slices 78.624 x 117.45 um, spine 65 um, sensor centre 70    21        M4 at the spine's top
                                                                            under slices 2 to 4, and
                                                                            under the keep-out
5     step 4 and placement density 0.45 (was 0.55)                27        slice pin columns
6     slice pins four tracks apart, sensor centre 75 um           29        spine top, none over the
                                                                            whole track count
====  ==========================================================  ========  ===========================

Step 1 showed that the bay had been relieving the spine, and step 3 that the lane mouths only moved
the crowding. The cause is the spine's horizontal capacity: about 1,500 nets cross the middle of the
block (counted from the placed pins at x = 300 um), against some 1,600 tracks of M4 and M6 in 55 um
at the held-back capacity. A 65 um spine gives 18% more, and wider, lower slices keep the die at
3.99 to 1 (733.10 x 183.60 um). The remaining markers sat at the slices' pin clusters (79 pins in 4 um
of one slice) and under the keep-out's west corner, so the pins were spread and the sensor moved
5 um up, still across the spine's north edge.

From step 6 on, every marker of global route is within the whole track count of its edge (the
worst used 105% of what the detailed router can fill), and the stage goes on to the detailed router.
It stops only on an edge that uses more than all its tracks.

Detailed route
--------------

===  ==========================================================================  ==========
Run  Slice pins and abstract                                                     Markers
===  ==========================================================================  ==========
a    M3 and M5 pins, every layer of the abstract blocked                         stopped:
                                                                                 1,864 pins
                                                                                 without
                                                                                 access
b    M5 pins two tracks apart, every layer blocked                               9,395
c    M5 pins, abstract of bloated shapes, top wires kept out of the slice        41
     interior except a 0.5 um strip at its south edge
d    as c, with M6 also blocked in the strip                                     384
===  ==========================================================================  ==========

The router reaches each M5 pin by a via up to M6, and in run b every such via sat inside the slice's
blocked M6, along the whole row of pins. With the bloated shapes the slice's M6 is free above most
pins. Run d showed that the router takes that via even into a blockage, so the strip stays open on
M6. Of the 41 markers of run c, five are shorts between the M6 landings of neighbouring pins, 26 are
V6 cuts of the supply grid over the slices, eight are M5 spacing beside one pin of each slice, and
two are end-of-line rules.

Timing
------

=========================  ====================  ================
Figure                     After the clock tree  After global route
=========================  ====================  ================
Setup WNS, func, SS        +11.5 ps              -17.0 ps (TNS -75)
Hold WNS, SS and FF        +15.6 ps              +0.9 ps
Cells, slices aside        about 65,000          about 94,000
=========================  ====================  ================

Hold repair at both corners added about 13,000 buffers, most on scan paths and port paths. The top's
registers arrive over 110 ps (813 to 922 ps at SS), and the port registers up to 51 ps from their
mean, so a port input with no minimum delay needs hold buffers at the late registers. On
``core3_rsp_ready`` ten of them then cost 17 ps of setup. The clock tree's spread is the cause, and
it stays open.

Not done in these runs: extraction stopped on the shorts of run c; the second routing pass and the
sign-off follow in later records.
