Sign-off time-outs of the top
=============================

A clean checkout of ``7a17819``, built and signed off with the release bars on another machine
under a load of about 6 on 15 cores, reproduced every figure of release 1.0 but ended in SIGNOFF
FAIL at the top. Its timing audit of ``func`` at SS had not finished after the sign-off's 60-minute
time-out, so sdc, exceptions, constrained and clocks ended in ERROR, and record failed on the four
figures that the audit measures. In release 1.0's own run on this machine the same audit had taken
54 minutes.

Cause
-----

The audit reads the SDC, and then it searches the paths from each port, once with the path
exceptions held back and once with them applied. We ran a copy of the sign-off's audit script for
``func`` at SS on release 1.0's extracted top, with a clock read around each step (diagnosis only,
outside the project). It took 51.5 minutes, with other runs beside it for part of that time.

==========================================  ===========  ========================================
Step                                        Time         Note
==========================================  ===========  ========================================
census before the exceptions                1,243 s      1,129 s of it in 1,594 port searches
                                                         (0.71 s each), 43 s in clock pairs
what each of 13 exceptions covers           108 s
census with the exceptions                  1,532 s      1,363 s of it in 1,594 port searches
                                                         (0.85 s each, up to 1.6 s beside four
                                                         other timer sessions), 89 s in clock
                                                         pairs
port registers                              49 s
==========================================  ===========  ========================================

Each search from one port visits all 71,136 timed endpoints of the top, whatever the port reaches,
so its cost is set by the design's size and not by the port. The 3,188 searches take 2,492 s, 85% of
the audit. To see what the exceptions add, we timed the searches from six ports in four sessions side
by side, each with a copy of the constraints that leaves out a group of exceptions:

=========================================  =====================
Exceptions in the session                  Six port searches
=========================================  =====================
none                                       7.8 s
clock crossings only                       8.8 s
resets only                                8.0 s
all                                        8.7 s
=========================================  =====================

The exceptions add about 12%, most of it from the clock-crossing bounds, which the specification
asks for (``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` on every crossing).
Four sessions side by side made each search about twice as slow as one alone, so the audit's time
rises with the machine's load. The constraints therefore leave nothing to cut, and release 1.0's
constraints and scripts stay as they are.

Fix
---

Both top configurations set ``patience = 3``, which triples every time-out of the sign-off (180
minutes for a timer session). The audit took 51.5 minutes here and 60 minutes in the ECO top's first
sign-off (``func`` audit beside a gate-level scan shift run and five other checks), and an estimated
100 minutes at the load of the other machine (about twice the per-search time), so the margin is
1.8 times or more.

Each check's time in the sign-off of the ECO top, from the build of ``655cb97``, with ``-j 6`` and a
scan shift simulation beside it:

====================  =========  ====================  =========
Check                 Time       Check                 Time
====================  =========  ====================  =========
design                166 s      routing               671 s
size                  60 s       antenna               36 s
equiv                 315 s      lvs                   487 s
rtl                   335 s      corners               463 s
structure             67 s       parasitics            459 s
crossings             415 s      slack                 463 s
frozen                200 s      electrical            459 s
placement             78 s       clocks, sdc,          3,620 s
macros                322 s      constrained,
grid                  278 s      exceptions (audit)
====================  =========  ====================  =========

The release run (run record ``signoff_release_1_1``) gives the time of every check of all three
configurations.
