First route of the slice
========================

The slice was taken from its clock tree to GDS: global route on M2 to M6 with a last timing
repair, fillers, detailed route, extraction, final timing at SS and FF in both modes, the GDS
merge and the views for the top. The sign-off configuration then ran once on the result.

RTL: ``51ce8fa`` with uncommitted RTL changes.

Commands::

    make synth-slice slice-gds slice-views slice-final-timing BUILD=build/pd3
    signoff run signoff/qu_slice.toml --out build/signoff_slice -j 4

A second build from an empty folder gave the same DEF and netlist, byte for byte. From
synthesis to the final timing the slice took 62 s on four threads, and the GDS merge
another 20 s. Global placement and the clock tree take 6 and 10 s, global route with its
repair 10 s, detailed route 7 s (4.9 s of routing) and extraction 2 s.

Pins after the grid
-------------------

The first detailed route ended with 32 violations, all at the south edge next to the M5
straps::

    Violations left: 6 Lef58EolKeepOut on M3, 6 Metal Spacing on M5, 6 Short on M3, 4 Corner
    Spacing on M4, 4 Lef58SpacingEndOfLine on M4, 4 Short on M5, 1 Lef58EolKeepOut on M5, ...
      12 at ( 32.53 -0.02 ) - ( 32.78 0.08 ): pins or wires hemmed in by obstructions or supply wires

The pins were placed in the floorplan, before the grid existed, so some M3 and M5 pins landed
under a strap pair. They are now placed in the grid stage, after ``pdngen``, where the pin
placer leaves out the slots next to supply wires (113 slots). The route is then clean.

Hold at FF
----------

The register file has one timing view, so its 50 ps hold time stands at FF too, where the
flops and the tree are fast. With hold repaired at SS alone the routed slice missed hold at
FF on the register file's inputs::

    u_store.gen_macro[1].u_sram.u_macro/ren_in   -12.9 slack (VIOLATED)

Global routing now loads SS and FF and repairs hold at both, with 5 ps in hand. Hold at SS
keeps the 10 ps of the clock tree stage.

========================  =========  ==========  ================  =========================
Hold margin at FF         Cells      Area        Setup WNS, SS     Hold WNS, FF (extracted)
========================  =========  ==========  ================  =========================
none (SS only)            22,150     5,277 um2   +58.4 ps          -12.9 ps
5 ps (this run)           24,238     5,427 um2   +49.1 ps          +1.1 ps
8 ps                      25,319     5,519 um2   +47.6 ps          +3.3 ps
10 ps                     26,195     5,590 um2   +49.7 ps          +4.6 ps
========================  =========  ==========  ================  =========================

The first row comes from the run before the pins were moved, the last two from the same
clock tree database as this run, taken through route and extraction in a scratch folder.

Results
-------

Global route (``7_global_route.log``)::

    Overflow of the first routes: 497 tracks on 415 gcell edges, 2 edges short of tracks.
    Total          1066192        336470           31.56%             0 /  0 /  0
    Tightest area (41.0, 33.1) (43.3, 35.3) um: 90% of what detailed routing can fill

Detailed route (``9_route.log``) ends with ``Number of violations = 0``, and
``check_antennas`` finds none (the kit has no antenna rules). The GDS merge keeps the register
file as an empty cell, since it ships no layout::

    merge: fakeregfile_128x64 has no layout and stays empty
    merge: wrote build/pd3/slice/qu_slice.gds, top cell qu_slice

=============================  ============  ================  ============================
Figure                         Clock tree    Global route      Routed and extracted
=============================  ============  ================  ============================
Cells (no fillers, no taps)    21,801        24,238            24,238
Design area                    5,239 um2     5,427 um2         5,427 um2 (59%)
Setup WNS, func, SS            +38.0 ps      +36.3 ps          +49.1 ps
Hold WNS, func, SS             +10.5 ps      +2.6 ps (SS, FF)  +16.0 ps
Setup WNS, func, FF                                            +210.4 ps
Hold WNS, func, FF                                             +1.1 ps
Setup WNS, scan_shift, SS                                      +5,532.5 ps
Hold WNS, scan_shift, FF                                       +1.1 ps
Global-route overflow                        0
Wire length                                  253,278 um        195,110 um, 280,483 vias
Router violations                                              0
=============================  ============  ================  ============================

Fillers and decaps fill every gap (30,662 cells), placed before detailed routing so that the
router sees them. The views for the top (abstract, and Liberty at SS, TT and FF, one corner a
session, without port drivers) now come from the routed slice and its parasitics.

Sign-off
--------

The verdict is ``SIGNOFF FAIL qu_slice (not signed off): 20 passed; failed: bench, coverage,
mutants, gatesim, structure, power, ir, record``. Every layout and timing check passed:
placement, grid, macros, routing, drc, lvs, parasitics, corners, slack, clocks, electrical,
sdc, constrained and exceptions. Its own timing agrees with the flow's within 12 ps::

    setup_slack_func_SS_ns=0.060997 hold_slack_func_SS_ns=0.01574
    setup_slack_func_FF_ns=0.22566  hold_slack_func_FF_ns=0.001085
    clock_skew_ns=0.0321 port_skew_ns=0.0182 clock_slew_ps=27.271
    drc_violations=0 drc_stock_markers=19374 router_violations=0

The failures lie outside the layout:

- bench, coverage, mutants, gatesim, power and ir: the bench does not build
  (``tb/qu_tb.sv:7:10: Import package not found: 'qu_ring_master_pkg'``), so power and drop
  were not measured.
- structure: ``1 unread inputs not listed under [[allow]] what = "unread_input": test_mode``.
  The slice RTL declares ``test_mode`` and reads it nowhere.
- record: ``runs/signoff.csv has no row for qu_slice``.

Not checked
-----------

Hold at FF is 1.1 ps, below the 4 to 6 ps that flat timing at the top can take from a block.
A 10 ps margin at FF gives 4.6 ps for 1,957 more cells and no setup loss, but that layout was
not signed off. Power and IR drop are unmeasured. The drc deck ran on 36 of the die's 104
windows. The VSS rails of the bottom and top rows reach 9 nm past the die edge, which routing
and drc accepted. The top has not been placed on the routed views.
