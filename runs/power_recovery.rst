Power recovery at 1.0 GHz (release 2.2)
========================================

Release 2.2 is release 2.1's function, NET_CONTROL included, built afresh from synthesis to GDS in
``build/lp`` (``flow/lp.mk``), with the same outline, ports, pin order, pin shapes, sensor bay,
bump map, clocks and budgets. Its sources are release 2.1's patched copy plus ``lp/rtl.patch``.
Power is the sign-off's figure on the whole ``test=workload`` run at SS and 1.0 ns, each register
file with the limits' 3.2 mW added to its own Liberty power, each slice at its own run's power.

Baseline
--------

The released ``qu_slice_1000`` runs inside release 1.1's top RTL and bench. We measured the same
layout again inside release 2.1's top RTL and bench (``qu_slice_1000_r21``, design file
``designs/qu_slice_1000_r21.json`` on ``build/eco2/src``), then release 2.1's top with that run
bound to its slices (``bobolink_qu_1000_eco2_r21``, ``--only power,levels``)::

    qu_slice_1000_r21: SIGNOFF PASS ... power_mw=19.962          (--record, commit f825178)
    bobolink_qu_1000_eco2_r21: PASS  levels  build/signoff_slice_1000_r21/report.json says PASS
                               PASS  power   178.8 mW on the run test=workload, mode func, corner SS
                               note: each qu_slice counts with the 19.96 mW of its own run

===============================================  ==========  ==========================================
Run                                              Power (mW)  Workload of the slice's run
===============================================  ==========  ==========================================
``qu_slice_1000`` (release run of release 2.1)   20.015      release 1.1's top RTL and bench
``qu_slice_1000_r21``                            19.962      release 2.1's top RTL and bench
``bobolink_qu_1000_eco2`` (release 2.1)          179.2       slices at 20.015 mW
``bobolink_qu_1000_eco2_r21`` (baseline)         178.76      slices at 19.962 mW
===============================================  ==========  ==========================================

Where the power goes
--------------------

``scripts/power_breakdown.py`` splits a sign-off run by the sign-off's own figures and by its
per-instance table, by unit and role (``make power-breakdown``; it stops on an instance that it
cannot class, ``make power-breakdown-fault``). The tables are committed in ``runs/power/``
(``baseline_slice.txt``, ``baseline_top.txt`` and the two of release 2.1's own runs). The
baseline's ranked causes, whole unit:

====  ==================================================  ==========  =====
Rank  Cause                                               mW          Share
====  ==================================================  ==========  =====
1     Register files' Liberty power, 16 macros            88.2        49%
2     Register files at ``power.macro_mw``, 16 x 3.2      51.2        29%
3     Slice registers (waiter table 9.8, slot store 1.3)  11.1        6%
4     Top registers (the sign-off's sequential group)     9.3         5%
5     Slice clock buffers, 8 x 0.61                       4.8         2.7%
6     Top clock buffers                                   4.5         2.5%
7     Setup repair, slices 2.1 and top 2.4                4.5         2.5%
8     Hold buffers, slices 0.8 and top 0.1                0.9         0.5%
9     Sensor at ``power.macro_mw``                        0.84        0.5%
====  ==================================================  ==========  =====

The plan took the register files' power as fixed and 127 mW as standard cells. The table shows
otherwise: of a slice's 19.96 mW, 11.02 mW is the register files' own Liberty power and only
2.56 mW is standard cells. That Liberty power is almost all clock: each macro's ``rclk`` and
``wclk`` draw 1.345 pJ on every edge, 2 edges a cycle, 5.38 mW a macro at 1 GHz, enabled or not.
The workload enables a read or a write of one macro in 1.5% to 7% of the cycles (``ren_in`` duty
0.074 and 0.015, ``wen_in`` the same). Gating each port's clock with its enable was expected to
save about 10.4 mW a slice, 83 mW on the unit, more than the 17.8 mW that the goal asks. Every
other cause together is under 30 mW, so no other RTL change was made.

Toggle rates on the widest nets (top run, per net and cycle): push data 0.158, pop data 0.019,
park data 0.190, wake pop 0.013, ``net_in_flit`` 0.487, ``net_out_flit`` 0.0003. The push and
park buses toggle whenever a core drives them, whether a slice takes them or not, but the logic and
port buffers that drive them draw 0.13 and 0.18 mW, so holding them was not worth the risk to the
port paths' timing (plan, P3).

Change
------

``lp/rtl.patch`` puts two ``qu_clock_gate`` cells in ``qu_sram_128x64``: the read clock is enabled
by ``read_enable``, the write clock by ``write_enable``, and ``scan_en`` keeps both running in
shift. Both enables are registers of the slot store, so each settles a whole cycle ahead of the
edge it opens, and no port-capture register changes. The macro model holds its read data while
``ren_in`` is low, so the ports keep release 2.1's values on every cycle.

Checks of the change:

- ``make compare-ports-lp``: every output port of ``bobolink_qu`` (54), before every edge of
  ``clk`` and ``ring_clk``, equal to release 2.1's in all 12 bench runs at 1.0 ns. Its planted
  change (response fields cleared while ``rsp_valid`` is low) passes every bench run and fails
  the comparison in 11 of 12 (``compare-ports-lp-fault``).
- The bench, coverage and mutants of both configurations: 64 Gb/s each way, pop latency 9
  cycles, lines 100%, branches 97.4% (slice) and 98.7% (top), mutants 30 of 30 and 29 of 30
  (one proved equivalent), control 19 of 20 and 20 of 20. One drawn mutant at each level lies in
  the changed lines, both caught. Four fault cases break the gates (read gate on the write
  enable, write gate on the read enable, read gate a cycle late, write gate a cycle early), and
  ``basic+full_empty+latency`` catches each at both levels; release 2.1's 27 cases apply to
  release 2.2's copy unchanged and are caught.

Implementation
--------------

Both levels run the grade's flow with three changes, each kept out of the released stages'
scripts, so that ``make stage-guard`` still finds releases 1.0 to 2.1 unchanged.

- The slice takes release 2.0's 393 signal pins, each in its place (``flow/slice/pins.tcl``,
  ``SLICE_PIN_DEF``). Pins placed afresh moved, and the top then left 16 router markers beside
  them and missed setup by 38 ps on port paths whose hold buffers sat on the wrong side.
- The slice's recovery stage (``flow/slice/recover.tcl``, ``10_recover``) sizes down on paths with
  slack and routes the slice again with M6 kept 0.3 um clear of the pin edge. Without that band a
  slice M6 wire lay 14 nm from the top's via pad at two slices (M6.S.1 in the kit's deck).
- At the top, the recovery stage replaces the hold ECO after detailed route
  (``flow/top/recover.tcl``). Hold was repaired before routing on estimated wires, and on the
  extracted wires most hold buffers left 20 to 70 ps of hold. A buffer comes out when the worst
  functional hold path through it keeps 15 ps without it, unless its chain ends at a scan pin or
  the shift mode needs it (``flow/top/shift_keep.tcl`` in the shift mode: 2,149 kept). A first
  form that looked at the functional mode alone left shift hold at -43 ps. The stage then repairs
  and recovers in rounds on extracted wires.

Recovery by sizing gave nothing in the final build. At the slice, every move was taken back
because two enables of the waiter table's gates fell to 4.9 ps against the 5 ps margin (in an
earlier build the same stage sized 748 cells down and 169 to a higher threshold); at the top the
round was undone for too little gain. The saving beyond the register files comes from the 489
hold buffers taken out.

Results
-------

=============================================  ==================  ==================
Figure                                         Release 2.1         Release 2.2
=============================================  ==================  ==================
Slice power, workload at SS (sign-off)         19.96 mW            9.68 mW
Slice register files, Liberty power            11.02 mW            0.71 mW
Slice standard cells                           2.56 mW             2.57 mW
Slice clock power (sign-off's group)           0.63 mW             0.60 mW
Whole unit (sign-off's power check)            178.76 mW           96.5 mW
Slice setup SS / hold FF (sign-off)            +30.9 / +10.8 ps    +35.8 / +6.5 ps
Slice tree, SS (layout)                        294.4 to 308.6 ps   287.5 to 324.4 ps
Top own timing, setup SS / hold FF             +12.9 / +8.1 ps     +10.0 / +9.0 ps
Flat, func setup SS / hold FF                  +11.2 / +0.1 ps     +9.6 / +10.4 ps
Flat, scan_shift setup SS / hold FF            +601.9 / +5.0 ps    +604.7 / +9.0 ps
Top ``clk`` registers, SS (balance)            756.8 to 849.5 ps   766.1 to 856.3 ps
Port registers, SS (balance)                   756.8 to 781.4 ps   777.0 to 797.0 ps
Hold buffers, slice                            851 (3.9%)          936 (4.3%)
Hold buffers, top                              2,594 (4.0%)        2,166 (3.4%)
SLVT, slice / top                              1.0% / 3.7%         3.1% / 3.6%
Router markers, slice / top                    0 / 0               0 / 0
=============================================  ==================  ==================

Release 2.1's column is its baseline and its layout (release 2.0's); the balance lines are those of
the global-route stage. The slice's sign-off run (``qu_slice_lp``, ``--record``, SIGNOFF PASS,
``c5b1185``) reads::

    figures: ... power_mw=9.6833 ... setup_slack_ns=0.035798 hold_slack_ns=0.006452 ...
    SIGNOFF PASS qu_slice_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The top's first whole run passed lock to IR drop, power among them, and then failed in gatesim on a
full disk (``OSError(28, 'No space left on device')``), which also failed the fault checks of the
two release 2.1 tops running beside it. Its second run, with ``--record``, was started on the same
build after space was freed, and its power check passed::

    PASS  power        4 of 4 items passed, 1584 s
            note: each qu_slice counts with the 9.683 mW of its own run

Its instances give 18.19 mW, which with eight slices at 9.683 mW and the sensor's 0.84 mW makes
96.5 mW, 82.3 mW below the baseline and 64.5 mW under the goal. The run was lost with the
machine that ran it before it ended, so the figure has no ``levels`` line beside it.

Rebuilt with late change 3
--------------------------

Release 2.2's sources now carry late change 3, and its constraints count the reset bound from the
port (run record ``eco3_event_mend``). The first layout's top run above was lost with the machine
that ran it, and its verdict was never read. make rebuilt both levels on a new machine. The slice
came out as before (the same figures, ``SIGNOFF PASS qu_slice_lp: 30 passed`` with the release
bars, record passing). The top is new: its own timing after the recovery stage reads setup +3.9 ps
at SS and hold +3.1 ps at FF, the reset paths +118.9 ps, and the stage took out 934 surplus hold
buffers. Its sign-off with ``--record`` found hold short at FF::

    FAIL  slack        37 of 39 items passed
            fail hold/func/FF: -0.001847 ns (at least 0), net_out_credit to
            u_notifier.credits[1]$_SDFFE_PP0P_/D; 2 of 34899 endpoints miss

The other checks that the run had ended when this record was written passed (28, with crossings
under the narrowed shared entries, power, ir, drc, mutants, levels and goals among them); faults
and record were still running. The sign-off's extraction reads that port path 4.9 ps shorter than
ours. A second build with the
recovery stage's hold margin at 8 ps instead of 3 ended at +1.2 ps in our timing, because setup
binds the same path (the stage reports that more hold there would cost the setup margin, and keeps
1.44 ps), so the margin went back to 3 ps. That run was cut off when its machine stopped, before
faults and record; every other check that it ended passed.

Hold at the inputs, and release 2.1's grid
------------------------------------------

The two misses are paths from the input ``net_out_credit``. A port's budget counts from the
register nearest the mean clock arrival, which shares no clock path with the capturing register,
so both whole clock paths count, and the sign-off picks that register and extracts both trees on
its own. On that top it read the two ends 6.8 and 6.6 ps shorter than the recovery stage did
(own +5.0 and +6.2 ps with SS and FF loaded, sign-off -1.8 and -0.4 ps); the ends of
``net_out_credit`` at ``credits[3]`` and ``credits[4]`` differed by under 1 ps.

- The recovery stage now keeps 10 ps of hold (3 and 7) at every end fed from an input
  (``flow/top/recover.tcl``, HOLD AT THE INPUTS). Each end below it gets a BUFx2 (SLVT) ahead of its
  pin, kept only while that input's setup to the end keeps the 10 ps margin at SS. On that top:
  ``credits[1]`` and ``credits[2]`` took one (hold +5.1 to +13.7 and +6.3 to +14.8 ps, setup +33.1
  to +17.3 and +28.2 to +12.4 ps), three ring data ends took one, and ``credits[3]`` and
  ``credits[4]`` none, since their setup would fall to +7.7 and -1.8 ps. A first form locked the
  new buffers with the rest, so the legalizer did not move them (``DRT-0073``, no access point); the
  buffers are now left free, and the nets of every cell within 1 um are routed again.
  ``signoff run --only slack`` on that layout (route.def ``c8490b06``, commit ``401d4ac``): PASS,
  setup +4.2 ps, hold +2.3 ps.
- The abstract's supply shapes (Open, below): the grid stage takes ``TOP_PDN_SLICE_LEF``, swaps the
  slices to that abstract for the grid generator and back after it, and release 2.2 gives it a
  copy of release 2.0's slice abstract, whose supply pins equal release 2.2's slice's. The grid
  then equals release 2.0's in all 153,598 supply shapes and vias.
- The first top built on that grid missed setup by 117 ps at SS on core port paths
  (``core5_rsp_ready`` to ``u_port5.queue_fill[2]``, eight hold buffers in series). Its tree stage
  had spent its setup repair on one layout-mode path, ``scan_en`` through ``scan_out_gate_19`` to
  the ring clock port ``scan_out[19]``, -146 ps after 26 rounds that resized 48,235 cells: the
  clk to ring_clk crossing bound (900 ps) took that path, counted from the reference register's
  insertion (about 805 ps), which left about 95 ps from pin to pin, and the repair moved the output
  gate deep into the scan enable tree. The first layout had met the same path by 7.5 ps. No
  sign-off mode times it (``scan_en`` is constant in both), so with ``TOP_SCAN_OUT_FREE``, which
  release 2.2 alone sets, the layout mode gives it the 2 ns of the other scan enable ends.
- The rebuilt top (route.def ``3be149ae``, commit ``1daa42d``): setup +0.8 ps after the tree
  stage and -43.2 ps at global route on estimated wires; the recovery stage ended at setup +5.5 ps
  and hold +6.3 ps with SS and FF loaded, and final timing, one corner a run, reads setup +6.9 ps
  at SS and hold +7.1 ps at FF (func and scan_shift). ``credits[3]`` and ``credits[4]`` took no
  buffer (their setup, +13.0 and +13.4 ps, would fall below 0), and two ring data ends took one. ``signoff run --only slack``: PASS, setup +9.0 ps,
  hold +3.5 ps. Its abstract equals release 2.1's in every shape, and ``make handoff-2.2``
  completes (below).
- Releases 1.0 to 2.1 set neither setting. ``make release-digests`` rebuilt their six routed DEFs
  from the changed scripts equal to ``runs/release.sha256``, late change 3's routed DEF came out
  unchanged, and the stage guard was renewed (``19bf91f``).
- The rebuilt slice stages wrote the slice's GDS again (the merge stamps its time), so the slice's
  sign-off report no longer matched its GDS, and a top run started then counted the slices at their
  Liberty power. The slice was signed off again with the release bars on the same DEF
  (``e590b5ae``) and GDS: ``SIGNOFF PASS qu_slice_lp: 30 passed``, record passing.

Sign-off of the rebuilt top
---------------------------

Both runs read the build of ``1daa42d`` (top route.def ``3be149ae``) from the tree of ``f574b06``,
side by side, with the slice's release-bar run beside them in ``levels``. With ``--record``::

    PASS  power        4 of 4 items passed
            note: each qu_slice counts with the 9.683 mW of its own run
    PASS  slack        39 of 39 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 29 (all): ... u_ring_client.event_pulse (release 2.1's)
    PASS  faults       32 of 32 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=96.856 period_ns=1 setup_slack_ns=0.009024 hold_slack_ns=0.003515 ...
    SIGNOFF PASS bobolink_qu_lp: 30 passed; not applicable: frozen, antenna, rebuilt, record

Power 96.86 mW for the whole unit (the top's own cells 18.55 mW, eight slices at 9.683 mW, the
sensor 0.84 mW), 81.9 mW below the baseline and 64.1 mW under the goal. IR drop 1.29% (8.2 mV),
lines 100%, branches 98.7%, mutants 29 of 30 (control 20 of 20), 0 DRC violations in the sampled
windows, 63,199 placed cells. The top's ``clk`` registers spread over 38.2 ps at SS in final
timing (40.0 ps at global route), within the 40 ps aim that the first layout missed (90 ps), with
release 2.0's trunk and balance unchanged. With the release bars, started 12 minutes later, its
record check read the figures that the first run had just written::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS bobolink_qu_lp: 31 passed; not applicable: frozen, antenna, rebuilt

The slice's run with the release bars on the same slice (``2d291ca``)::

    SIGNOFF PASS qu_slice_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 2.2 is signed off at both levels.


Open
----

- Recovery by sizing gave little: the top's rounds resized 29 cells for setup, and the slice's were
  taken back (above).
- The release run of all nine configurations from one kept build has not been made; release 2.2
  was signed off level by level from the build kept here.
