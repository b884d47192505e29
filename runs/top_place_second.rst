Second placement of the top
===========================

The top was placed again on the slice of ``slice_cts_w80`` (its abstract and SS timing view),
with the RTL as it stood: the sensor clock select built from kit cells, the parking-room count
of ``qu_core_port`` registered, the ring counters split, and the top reduced to 46,476 cells
at synthesis. Timing is at SS with ideal clocks, 5% OCV and the 32 ps setup uncertainty.

RTL: ``551c755`` with uncommitted RTL changes.

Commands::

    make synth-top top-place top-timing top-congestion top-picture check-floorplan BUILD=build/pd2

Changes
-------

- The die follows the new slice outline: 682.56 x 170.64 um, 4.00 to 1.
- Synthesis reads the sensor's SS view, so that the sensor clock and the derates find its
  pins. The sensor now has slow, typical and fast views, so its extra 10% derate is gone.
- In func mode the case analysis on ``test_mode`` selects the sensor clock for the sensor
  domain, and in scan_shift it selects ``ring_clk``. The sensor-domain registers were reached
  by ``ring_clk`` whatever the select in ``top_place_first`` (-5,705 ps). They now see only
  ``sensor_clk`` in func, with 43.1 ns of slack on the 6.3 ns reading.
- In scan_shift the sensor's outputs met the 1 ns crossing bound into the sensor-domain
  flops, which shift on ``ring_clk`` there (-5,844 ps). Both directions between ``sensor_clk``
  and ``ring_clk`` are false in shift only, since those flops then take their scan input and
  the sensor's configuration is not used.
- Every scan output leaves through an AND2 with ``scan_en``, put in by the stitch script
  (20 x ``AND2x2_ASAP7_75t_R``). In func mode no path reaches a scan output, so the slice
  chains' ends (-38 ps at ``scan_out[14]`` before) drop out of func timing.
- ``scan_en`` has a buffer tree from the placement's repair, 12 levels deep with at most 51
  loads a buffer. In the layout mode its paths to the slices' ``scan_en`` and to the ring and
  sensor flops are bounded at 2 ns in place of the core cycle. The latest arrivals are
  682 ps at ``u_slice7/scan_en`` (509.5 ps of slack against the slice view's own setup) and
  701 ps at the core-domain flops. ``test_mode``, held by case analysis, is buffered too.

Worst paths by kind
-------------------

From ``make top-timing`` (func, SS)::

    u_slice7/scan_in[1] (qu_slice)                       920.00  899.21   20.79 (MET)
    u_notifier.flit_queue[3]$_SDFFE_PP0P_/D             1004.63  977.09   27.54 (MET)
    u_sequencer.rsp_credits[30]$_SDFFE_PP0P_/D          1002.49  959.01   43.48 (MET)
    u_port0.req_ready$_SDFF_PP0_/D                       994.26  942.82   51.44 (MET)

=======================================  ==========  ============================================
Kind                                     Slack       Note
=======================================  ==========  ============================================
scan input to a far slice                +20.8 ps    west scan pin to slice 7, 430 ps outside
notifier, register to register           +27.5 ps    flit state and queue, 21 cells deep
sequencer, register to register          +43.5 ps    response credits
core port request                        +51.4 ps    ``req_valid`` in, three full adders
clock crossings (1 ns bound)             +695.3 ps   ring access to the core clock
asynchronous resets (1 ns bound)         +869.2 ps   recovery at the reset synchronizers
sensor reading, ``sensor_clk``           +43.1 ns    6.3 ns after the sensor's clock
=======================================  ==========  ============================================

The scan inputs of the slices are timed in func because the slice's timing view gives
``scan_in`` its setup whatever ``scan_en`` is.

Results
-------

=============================  ==========================  ==========================
Figure                         First placement             This run
=============================  ==========================  ==========================
Die                            606.5 x 166.1 um            682.56 x 170.64 um
Cells (no taps)                74,125 (SLVT 6.4%)          54,183 (SLVT 1.9%)
Row utilization                39.2% of 29,255 um2         30.0% of 32,734 um2
Setup WNS, func                not run (layout -5,705 ps)  +20.8 ps
Setup TNS, func                                            0
Setup WNS, scan_shift          not run                     +697.5 ps
Worst hold (not repaired)      -4.5 ps                     +7.1 ps
Global-route overflow          13,275 edges, 2.1% of die   1,201 edges, 0.1% of die
Floorplan check                9 of 9 pass                 10 of 10 pass
=============================  ==========================  ==========================

The functional paths of the core clock came within 16.6 ps of the clock in the first
placement, on the parking-room sum of ``qu_core_port``. All of them now meet it. The
request path of a core port still adds up the incoming request in three full adders after
its 430 ps outside, and keeps 51.4 ps.

Congestion
----------

Global routing leaves 1,201 gcell edges over capacity, 0.1% of the die above 100%, against
13,275 and 2.1% before. The hottest gcells, at 114%, lie at (319.2, 44.5) to (321.5, 46.7) um,
where the west edge of the sensor keep-out meets the spine's north edge. Guide length in the
sensor's column (``build/pd2/top/congestion.rpt``)::

    layer  over_keepout_um  below_keepout_um
    M4               243.3           21669.1
    M6             11342.5           12942.4
    M7              1731.8             871.0

The crossbars cross over the keep-out on M6 and beneath it on M4, as planned. The few
hundred microns on M2 to M5 over the keep-out are gcells on its edges.

The picture is ``doc/images/top_placed.png``, scaled from ``build/pd2/top/place.png``
(``convert place.png -resize 1600x -colors 64``). The top's cells stay in the spine, and the
bay above the sensor holds only a few rows of them.

Floorplan check and CI
----------------------

``make check-floorplan`` passes on the placed slice (6 checks, 4 not applying) and on the
placed top (10 of 10, the new outline check among them: aspect 4.00, widest channel 6.05 um).
On ``tests/cases/top_floorplan_bad.def`` it still fails, on five checks: keep-out cells,
keep-out wires, pin order, macro orientation and scan chains.

``make ci-flow BUILD=/tmp/ci_try/build``, from an empty build folder, took 30 s: slice
synthesis, the slice through global placement, the proof of that netlist with its chains,
and top synthesis.

Not checked
-----------

No clock tree, routing or extraction at the top, and no hold repair. The top was not timed
at FF. No slew, capacitance or fanout limit is missed at the estimated wires. The sign-off
configuration was not run on this layout.
