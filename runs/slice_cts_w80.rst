Slice clock tree at 80 waiter entries
=====================================

The slice at ``WAITERS = 80`` was taken from synthesis through the clock tree in the outline of
``slice_outline_w80`` (74.304 x 124.2 um), and its views were written one corner a session,
without port drivers. The park inputs now have 0.55 ns of input delay in place of 0.693.

RTL: ``551c755`` with uncommitted RTL changes (``WAITERS = 80``; the slice's own files as
committed).

Commands::

    make synth-slice slice-cts slice-views slice-timing lec-slice-global lec-slice-place BUILD=build/pd2

Park budget
-----------

In ``slice_cts_first`` the slice missed by 12 ps, on the clock-gate enables of the waiter table
that ``park_valid`` drives. With 80 entries the same path has 80 gates to reach. The core
port's park registers sit directly beneath the slice, so the wire outside is short, while
inside the slice every park bit loads the clock-gated storage of all the entries. We moved the
budget rather than the RTL: the park inputs get 0.55 ns of external delay, and every other port
keeps 0.693 ns.

On the same clock-tree database, timed in func mode at SS::

    park_* at 0.693 ns
    u_waiters.gen_entry[42].u_gate.u_cell/ENA   1095.36  1181.03  -85.67 (VIOLATED)

    park_* at 0.55 ns
    u_waiters.gen_entry[42].u_gate.u_cell/ENA   1095.36  1038.03   57.33 (MET)

The latest path of the slice is now an output, straight from its register::

    Startpoint: u_waiters.replay_data[56]$_DFFE_PP_
    Endpoint: replay_data[56] (output port clocked by clk)
       328.0 ^ u_waiters.replay_data[56]$_DFFE_PP_/CLK
       581.3 v replay_data[56] (out)
                              40.3   slack (MET)

Results
-------

=============================  ==================  ==================  ==================
Figure (func, SS)              64 entries, CTS     80 entries, placed  80 entries, CTS
=============================  ==================  ==================  ==================
Setup WNS                      -12.1 ps            +93.7 ps (layout)   +40.3 ps
Setup TNS                      -177.8 ps           0                   0
Hold WNS                       +6.9 ps             +26.3 ps ideal      +2.3 ps
Setup WNS, scan_shift          not reported        not run             +5,540.7 ps
Cells (taps and macros aside)  17,471              20,377              21,685
Hold buffers                   316                 0                   472
Design area                    4,338 um2 (56%)     5,032 um2 (55%)     5,246 um2 (57%)
SLVT share                     2.6%                1.1%                1.0%
=============================  ==================  ==================  ==================

The tree reaches 8,346 sinks with a latency of 294.7 to 324.2 ps, 29.5 ps of skew and at most
45.0 ps of slew at a register. Global placement ends at an overflow of 0.0993. The two chains
hold 4,171 flops each. The netlists after global placement and after placement, with their
chains, are both proved equal to the RTL with ``scan_en`` held low.

Not checked
-----------

Nothing is routed or extracted, and the fast corner was not timed. Hold in func mode is 2.3 ps
against the 10 ps that the repair aimed at in the layout mode, as in the first run. The
registers behind clock gates are still untimed in shift.
