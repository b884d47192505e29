Slice hold margin of 10 ps
==========================

Flat timing at the top takes 4 to 6 ps of hold from a block, and the slice of
``slice_route_first`` kept only 1.1 ps at FF. Global routing now repairs hold at SS and FF
with 10 ps in hand, the margin that the clock tree stage already used at SS. The slice was
rebuilt from synthesis to GDS and its views, and signed off again.

RTL: ``082b2fa`` with uncommitted RTL changes, the same slice RTL that ``83f2d55`` then
committed.

Commands::

    make synth-slice slice-gds slice-views slice-final-timing BUILD=build/pd4
    make synth-slice slice-gds slice-views slice-final-timing
    signoff run signoff/qu_slice.toml --out build/signoff_slice -j 4

The second build, in the default folder that the sign-off configuration reads, gave the same
DEF and netlist as the first, byte for byte.

Results
-------

The margin costs 1,957 cells, as the scratch run of ``slice_route_first`` foretold, and no
setup. Global route still ends
without overflow (tightest area 91%), and detailed routing with no violation.

=============================  =================  =================
Figure                         5 ps at FF         10 ps at FF
=============================  =================  =================
Cells (no fillers, no taps)    24,238             26,195
Design area                    5,427 um2          5,590 um2 (61%)
Setup WNS, func, SS            +49.1 ps           +49.7 ps
Hold WNS, func, SS             +16.0 ps           +24.0 ps
Setup WNS, func, FF            +210.4 ps          +208.1 ps
Hold WNS, func, FF             +1.1 ps            +4.6 ps
Hold WNS, FF, sign-off         +1.1 ps            +3.9 ps
Wire length (routed)           195,110 um         196,648 um
Router violations              0                  0
=============================  =================  =================

The sign-off's figures::

    setup_slack_func_SS_ns=0.057477 hold_slack_func_FF_ns=0.003949
    clock_latency_ns=0.2998 clock_skew_ns=0.0323 port_skew_ns=0.0190
    drc_violations=0 router_violations=0

The views that the top reads give the slice 269 to 344 ps of clock latency at SS (the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``qu_slice_SS.lib``), and 141 to
184 ps at FF.

Sign-off
--------

``SIGNOFF FAIL qu_slice (not signed off): 20 passed; failed: bench, coverage, mutants,
gatesim, structure, power, ir, record``, as before. Every layout and timing check passed. The
failures lie outside the layout:

- bench, coverage, mutants, gatesim, power and ir: the bench does not build
  (``tb/qu_tb.sv:7:10: Import package not found: 'qu_ring_master_pkg'``).
- structure: ``1 unread inputs not listed under [[allow]] what = "unread_input": test_mode``.
- record: ``runs/signoff.csv has no row for qu_slice``.

Not checked
-----------

Hold at FF reads 3.9 ps at sign-off against 4.6 ps in the flow, so 10 ps at global route
leaves a little over half of it after extraction. Power and IR drop are unmeasured.
