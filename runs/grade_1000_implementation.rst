Speed grade 1.0 GHz: implementation
===================================

Release 2.0 is release 1.1's RTL (``rtl/`` with ``eco/rtl.patch``) built afresh at a 1.0 ns core
clock. It builds in ``build/g1000`` with the release's scripts, through ``make grade-TARGET``, with
its own constraints (``constraints/qu_slice_1000.sdc``, ``constraints/bobolink_qu_1000.sdc``) and
the settings of ``flow/grade.mk``. Each setting is off in the release, whose routed DEFs stay equal
to their digests (run record ``release_digests``). Figures are from the builds of ``b64a433``
(run 1), ``d245479`` (run 2) and ``67a0205`` (run 3); runs 1 and 2 are kept apart under
``/var/cache`` for this record only.

Synthesis
---------

Both levels are synthesized at 1.0 ns with the release's script. The slice is 18,203 cells (release
18,142) and the top 50,391 (release 1.1 50,198), with the same registers. The estimate's worst slack
is -119 ps at the slice and -108 ps at the top, on ideal clocks, against -161 and -143 ps for the
releases at 1.0666 ns, and is not a closure figure.

Runs
----

The plan's starting point (-38 ps at the slice, -14 ps at the top and -34 ps flat) was release 1.0's
layout timed at 1.0 ns. Placed and repaired at 1.0 ns with the release's scripts (run 1), both
levels met timing at once, so the later runs work the other causes of the plan rather than slack.

- Run 1: the release's scripts, the grade's constraints.
- Run 2: the top's grid with M8 at a 12.25 um and M9 at a 10.2 um pitch, the top's M5 and M6 straps
  cut back 0.2 um from every slice, and 16 spare clusters placed by the top's place stage.
- Run 3: run 2 with the ``ring_clk`` chain ordered along the tree of each of its two clocks.

=========================================  ==========  ==========  ==========
Figure                                     Run 1       Run 2       Run 3
=========================================  ==========  ==========  ==========
Slice setup, func, SS, routed (ps)         +32.6       +32.6       +32.6
Slice hold, FF, routed (ps)                +11.0       +11.0       +11.0
Top setup, placement (ps)                  +16.0       +53.3       +53.3
Top setup, clock tree (ps)                 +1.8        +2.4        +0.4
Top setup, global route (ps)               +12.9       +6.8        -7.7
Top setup, func, SS, routed (ps)           +18.6       +12.4       +15.3
Top hold, func, FF, routed (ps)            +6.9        +7.6        +6.8
Top hold, scan_shift, FF, routed (ps)      +7.6        +9.6        +9.4
Flat setup, func, SS (ps)                  +18.6       not run     +8.2
Flat hold, func, FF (ps)                   +6.9        not run     +8.6
Router's markers, top route and hold ECO   2 and 2     0 and 0     0 and 0
Feed points under bumps, VDD and VSS       137, 107    159, 157    159, 157
Top placed cells                           not run     64,399      64,190
Top hold buffers                           not run     2,659       2,594 (4.0%)
Slice hold buffers                         not run     851         851 (3.9%)
=========================================  ==========  ==========  ==========

The slice is the same in all three runs: the scan reorder's new code gives the slice the same
``6_cts.def`` and ``9_route.def`` as before (sha256 ``32a5786b...`` and ``7156e23e...``), since
every slice chain runs on one clock. Global route reads 6 to 23 ps worse than the routed top once
extracted, as in release 1.0.

Causes
------

- Router's markers. In run 1 the router left two M6 metal-spacing markers, VDD against
  ``u_slice6`` at (639.97, 149.36) um and VSS against ``u_slice7`` at (716.20, 89.45) um. The grid
  generator runs the top's M6 straps into a slice's outline as far as the next M7 strap (up to 12.7
  um in), where they end beside the slice's own M6 shapes. A halo on the slices' grid did not stop
  it (83 straps still inside), so the pdn stage now cuts every top M5 and M6 strap back to 0.2 um
  outside each slice and removes its vias there (209 straps, 462 vias). The pieces between slices
  keep their feed from the spine through M5. Release 1.0's three markers (slices 0, 4 and 6) also
  lie inside slice outlines, on VDD M6, which fits the same cause. Run 3's top route and hold ECO
  print::

      route: 0 violations left
      route: 0 antenna violations
      eco: 0 violations left
      eco: 0 antenna violations

  and their marker reports (``route_drc.rpt``, ``eco_drc.rpt``) are empty, as is the slice's
  (``9_route_drc.rpt``), whose route stage stops on any marker.
- VSS feed. Release 1.0 has one VSS M8 strap fewer than VDD, so the VSS M9 straps end at y = 172.6
  um, below the top row of bumps, and a 20 um pad covers one or two M9 straps of its net at the
  12.24 um pitch. The grade's M8 pitch of 12.25 um gives both nets 15 straps, VSS up to y = 181.5
  um, and the M9 pitch of 10.2 um, three pitches between the VDDA straps, puts two straps of its
  net under nearly every pad. The bump map is unchanged, and ``make grade-bump-sources`` writes the
  grade's feed points (``signoff/bobolink_qu_1000.bumps.toml``).
- Spares. 16 clusters of 40 cells in release 1.1's mix, with one tie cell for every eight, go in at
  the start of the top's place stage on the spine at y = 30 um, below the sensor's keep-out, and are
  legalized with the rest (640 spare cells and 80 tie cells, 1.1% of the placed cells). Repair
  leaves them and their tie nets alone.
- Scan order. Chain 19 ran on ``ring_clk`` and ``sensor_clk`` and was left as stitched, crossing
  between the clocks 20 times. With ``SCAN_REORDER_CLOCKS=each`` it takes each clock's flops as one
  run along that clock's tree::

      scan reorder: chain 19, 434 flops on 16 leaves, 1 repeaters removed

  The grade's repair put a pair of inverters on ``scan_en`` ahead of the scan output gates, which
  the project's chain check took for a break. The check now follows inverter pairs and fails on an
  odd count (``top-check-route-fault``).

Insertion
---------

The top's registers are balanced to 776 ps at SS (``balance: target 776.4 ps``), the trunk and the
slices' own tree of about 300 ps. We tried three ways to shorten the slice's tree, each on run 1's
placed slice, with the tree builder's report of the registers' latency at SS on estimates:

===============================================================  ================  ======
Attempt                                                          Latency (ps)      Levels
===============================================================  ================  ======
Release settings (BUFx4 to BUFx12)                               294.4 to 308.6    6
Clock gates moved to their sinks' centre                         292.5 to 317.8    7
The same, gates upsized to ICGx4 (ICGx8DC)                       291.1 to 318.8    6
Stronger cells, 32 to 48 sinks a cluster                         280.6 to 305.3    6
Slew aim of 90 ps, 40 sinks a cluster, BUFx24 root               303.4 to 325.6    6
===============================================================  ================  ======

None shortened the tree. Of the slice's 8,342 registers, about 7,680 sit behind the 80 waiter-table
clock gates, so the gated branch (three buffers, the gate and two buffers) sets the tree, and the
builder pads the ungated branches to it. The slice's insertion stays at about 300 ps, and the
trunk at its release length. The cost shows on the port paths: the top's worst flat path is the
network input ``net_in_flit[20]``, whose external delay counts from the mean arrival (760 ps) and
whose register is captured at 652 ps with the early derate, with three hold buffers (180 ps) for
the 0 ps minimum input delay. The slice's waiter-table gate is no longer its worst path at 1.0 ns
(the worst is ``entry_woken`` to ``entry_claimed``, +32.6 ps), so the gates keep the tree builder's
places.

Threshold voltage
-----------------

No Vt setting was changed. The repair's own choice gives 0.5% SLVT in the slice and 3.7% at the top,
routed (``make grade-slice-check-route grade-top-check-route``), against 35%.

Not done
--------

- The shorter slice tree above, after the three attempts.
- Flat timing of run 2, which run 3 replaced before it was run.
- The top's ``clk`` registers spread over 83 ps at SS in our own timing of run 3 (734 to 818 ps,
  release 1.0 31 ps). The late ones are 548 registers behind the sequencer's slot clock gates at
  the taps beside the sensor bay, whose gated branches come out late; the clock balance delays only
  early branches. Port skew and every slack pass at sign-off, so the branches were left.
