Release 1.1
===========

Release 1.1 is release 1.0 with late change 1 (SENSOR_PEAK) as an ECO on its routed top (run
record ``eco1_sensor_peak``). We took a clean checkout of ``6c072ea`` with an empty build folder
and ran the project's sign-off target, with the release bars for the two released levels and a
first record for the ECO top::

    make signoff SIGNOFF_FLAGS="-j 5 --release" ECO1_SIGNOFF_FLAGS="-j 5 --record"

It rebuilt both levels from synthesis, applied the ECO to the routed top, ran the project's own
checks of each (flat timing, floorplan and scan checks, gate-level shift and four-state runs, the
frozen except list, the proof of the patched synthesis), and then signed off the slice, and the two
tops side by side. The whole run took 151 minutes. An earlier start of the same target on
``61ecdfd`` stopped at the ECO's floorplan check, which counted the 32 spare flops as scan flops off
the chains; ``6c072ea`` counts a flop whose clock a tie cell drives as a spare.

::

    SIGNOFF PASS qu_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS bobolink_qu: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS bobolink_qu_eco1: 31 passed; not applicable: antenna, rebuilt, record

The slice and release 1.0's top passed with the release bars, their ``record`` checks within bounds.
The ECO top passed every check without the release bars, since a release compares its figures with
a record, and this run wrote the first one (``runs/signoff.csv``). Its release-bar run follows below. Its ``faults`` check planted 19
faults (15 of SENSOR_PEAK, 4 of release 1.0's bench) and each was caught by its bench test; the
released levels' ``faults`` checks caught their 2 each.

Rebuilt layouts
---------------

Release 1.0's routed layouts came out byte for byte equal to those of ``10f9e78`` and ``74dd4e1``,
and the ECO's equal to that of ``655cb97``. The GDS files carry the time of their merge, so they
differ from build to build.

========================  ================================================================
File                      sha256
========================  ================================================================
``slice/9_route.def``     ``770a6b4c8c9b25dda0cc4b91fe626b57be8cbe3b38a228dfa55fc99e3bea7770``
``top/route.def``         ``d2f865af5cfb52298a15590825480ba76836ff10aca25f6a913f23a6477e7c88``
``eco1/route.def``        ``f3be5e9dbe95661a0f9a6e5bd51c46cd4727f84e143dfbc66fb318feaa43eeff``
``slice/qu_slice.gds``    ``6625253346456b1e42872b92f4328d8ea5d1d03f2935f32534bf92e90fafc8ba``
``top/bobolink_qu.gds``   ``af280780240d17169f697cc8b89286a5c7395397a9308d116b8e7dcbb3738b20``
``eco1/bobolink_qu.gds``  ``6d6a52203fd462eb63c2c506a9c2fc71605e5742a685d9df3150c47c48ca0ac6``
========================  ================================================================

Figures
-------

=============================================  ================  ================  ==================
Figure                                         ``qu_slice``      ``bobolink_qu``   ``bobolink_qu_eco1``
=============================================  ================  ================  ==================
setup, func, SS                                +29.0 ps          +52.5 ps          +54.7 ps
hold, func, FF                                 +9.0 ps           +6.3 ps           +6.8 ps
hold, scan_shift, FF                           +9.0 ps           +7.6 ps           +10.1 ps
static IR drop, worst rail                     0.27%             1.87%             1.87%
power, workload, SS                            18.8 mW           168.8 mW          168.8 mW
cells at synthesis                             18,140            49,992            50,189
cells placed                                   21,714            63,421            64,471
mutants caught                                 29 of 30,         29 of 30,         29 of 30,
                                               control 19 of 20  control 20 of 20  control 20 of 20
coverage, lines and branches                   100%, 97.4%       100%, 98.7%       100%, 98.7%
port registers from their mean, SS             11.4 ps           11.3 ps           11.3 ps
faults planted and caught                      2 of 2            2 of 2            19 of 19
frozen: cells added, removed, moved                                                1,119, 69, 0
frozen: nets routed again                                                          761
=============================================  ================  ================  ==================

The ECO top's surviving mutant is release 1.0's mutant 29 of the top, in the same line of the
ring client (bench notes, Mutants that survive).

Check times
-----------

Seconds of each check of the two tops, which ran side by side with five jobs each. The four timing
audits (both modes of both tops) ran together, and each took about 75 minutes, over the 60-minute
time-out that the configurations had before ``patience = 3`` (run record ``signoff_timeouts``).

=============  ===============  ====================
Check          ``bobolink_qu``  ``bobolink_qu_eco1``
=============  ===============  ====================
design         75               188
bench          1,008            1,772
coverage       786              1,187
mutants        4,414            4,497
gatesim        2,095            2,359
size           55               74
equiv          361              411
rtl            706              895
structure      64               95
crossings      515              772
frozen                          293
placement      57               84
macros         1,303            1,010
grid           493              423
routing        1,753            2,041
antenna        35               45
power          1,535            1,602
ir             1,881            2,147
drc            4,607            4,793
lvs            694              819
corners        785              752
parasitics     782              745
slack          787              752
electrical     781              746
clocks, sdc,   4,548            4,472
constrained,
exceptions
faults         236              1,039
=============  ===============  ====================

Release bars for the ECO top
----------------------------

With the record of this run committed (``bf1b07f``, which changes only ``runs/signoff.csv``), we ran
the ECO top's sign-off again on the same build and checkout, alone, with the release bars::

    signoff run -j 12 --release signoff/bobolink_qu_eco1.toml --out build/signoff_eco1_release

    SIGNOFF PASS bobolink_qu_eco1: 32 passed; not applicable: antenna, rebuilt

``record`` passed on its 18 figures and ``faults`` caught 19 of 19. Its timing audit took 64
minutes (``clocks`` 3,837 s) and the whole run 74 minutes.

Not run here: ``make handoff`` on this build (it ran on a copy of the build of ``655cb97``, whose
layouts are the same).
