Sign-off time-outs of the top
=============================

A clean checkout of ``7a17819``, built and signed off with the release bars on another machine
under a load of about 6 on 15 cores, reproduced every figure of release 1.0 but ended in SIGNOFF
FAIL at the top. Its timing audit of ``func`` at SS had not finished after the sign-off's 60-minute
time-out, so sdc, exceptions, constrained and clocks ended in ERROR, and record failed on the four
figures that the audit measures.

Cause
-----

The four checks share one timing audit for each mode, so an audit that runs out of time fails all
of them at once. Their time in the sign-off's own runs of the top, as each run's report gave it:

================================================  ==================================  ============
Run                                               Beside the audit                    Audit
================================================  ==================================  ============
release 1.0, ``10f9e78`` (``signoff_release``)    the top's other checks, ``-j 6``    54 min
``7a17819``, a loaded machine                     a load of about 6 on 15 cores       over 60 min,
                                                                                      time-out
ECO top, build of ``655cb97``                     gate-level scan shift, ``-j 6``     3,620 s
release 1.1, both tops (``signoff_release_1_1``)  the other top's sign-off, ``-j 5``  4,548 s and
                                                                                      4,472 s
ECO top with the release bars, same build         its own checks, ``-j 12``           3,837 s
grade top, build of ``dfacd5a``..``839be32``      a clean release build and a CI      3,290 s
                                                  run, ``-j 6``
================================================  ==================================  ============

The audit takes 54 to 76 minutes on the release layouts, and longest where other timer runs go
beside it. A check's time in the report counts from the start of the sign-off, so it also holds the
corner's timing run and any wait for a free job ahead of the audit.

Where the audit's time goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The folders of the release runs above are not on this machine. We read the whole sign-off of the
speed grade's top instead (``bobolink_qu_1000``, release 1.1's RTL at a 1.0 ns clock with 0.9 ns
crossing bounds), run with ``-j 6`` and ``--record`` under a load of about 10 to 20 on 15 cores. Its
layout has the same 1,596 signal ports as release 1.1's top. The console log gives the four checks::

   PASS  clocks       16 of 16 items passed, 3290 s
   PASS  exceptions   3 of 3 items passed, 3290 s
   PASS  constrained  19 of 19 items passed, 3290 s
   PASS  sdc          23 of 23 items passed, 3291 s

Each mode's audit at SS is one OpenROAD run on a single thread (``-threads 1`` in its command line).
Its log names no step and gives no time. It holds five warnings on the sensor's Liberty view and
the closing line::

   [WARNING STA-1214] /work/main/views/thermal_droop_sensor_ss.lib line 168, timing group from output port.
   SCRIPT FINISHED

The only times inside the audit are those of the files that it writes. The constraints that it
writes back once the design is loaded and timed date one point in the run:

======================================================  ========  ===========
Event (``func`` at SS)                                  Time      Since start
======================================================  ========  ===========
sign-off started                                        01:50:54  0 s
corner's timing run started                             01:51:39  45 s
corner's timing run ended                               01:56:01  307 s
audit started                                           01:57:29  395 s
constraints written back, design loaded and timed       02:01:26  632 s
audit ended, its log and table closed                   02:45:43  3,289 s
======================================================  ========  ===========

The audit itself took 2,894 s (48.2 minutes). Loading, the first timing and the written-back
constraints took 237 s of it, and the checks and searches after them took 2,657 s (92%). The
audit of ``scan_shift`` ran beside it from 01:57:30 to 02:41:26 (2,636 s), and the four checks
waited for the later of the two.

The audit's script in the run's folder shows what follows the written-back constraints. It lists
what is unconstrained, then takes a census of what is timed, with the path exceptions held back.
The census searches between each pair of the three clocks, inside each clock, and from each input
or to each output port at both min and max. Then the delay bounds are put back, what each held-back
exception covers is searched, the false paths are put back, and the census is taken again. It ends
with the port registers and the timed endpoints. Its table (``audit.tsv``) gives the counts:

=====================================  ==============  ===============
Item                                   Exceptions out  Exceptions in
=====================================  ==============  ===============
port searches                          1,594           1,594
ports with a setup path                1,522           1,508
ports with a hold path                 1,522           1,506
clock pairs with paths                 7 of 9          7 of 9
endpoints from ``clk`` to ``clk``      34,042          34,026
=====================================  ==============  ===============

The timing run lists 1,596 ports (821 inputs and 775 outputs), and ``clk`` and ``ring_clk`` are
not searched as clock sources. With 13 coverage searches (4,351 endpoints for each of the two reset
lines, 10 to 34 for each of the eight crossing lines), two for the port registers and up to six
inside the clocks in each census, the audit runs about 3,230 searches, and 3,188 of them from or to
a port. Shared out evenly, that is 0.82 s a search on that machine. The nine clock-pair searches
of each census list up to 34,042 endpoints, so the searches need not be alike, and the share of
the port searches is not known. The table lists 35,620 timed endpoints and 33,049 register data
pins. The report's ``timed_endpoints`` of 71,252 counts setup and hold ends together.

The split of an earlier version of this record came from a method the project no longer uses. Set
against the grade's own run it stands as follows:

=========================================  ====================================================
Withdrawn figure                           Grade top's own run
=========================================  ====================================================
whole audit of 51.5 minutes                48.2 minutes, a different top and load
its split by step                          not supported, the log has no times
3,188 port searches, 1,594 twice           supported by the script and the port list
85% of the audit in port searches          not supported, no time per search
each search visits 71,136 endpoints        not supported, and that figure counts setup and
                                           hold ends together (about 35,600 each)
0.7 to 1.6 s a search                      not supported, 0.82 s only as an average
exceptions add 12% to each search          not supported, the census has no times
twice as slow beside four timer runs       not supported
=========================================  ====================================================

Only the count of port searches stands. Whether they or the path exceptions take most of the time
is open, since the command logs no time inside the audit. Release 1.0's constraints and scripts
stay as they are.

Fix
---

Both top configurations set ``patience = 3``, which triples every time-out of the sign-off (180
minutes for each timer run). The longest audit of the command's own runs, 76 minutes in the
release 1.1 run, leaves a margin of 2.4 times. The grade's audit of 48.2 minutes leaves 131.8
minutes, 3.7 times, and its checks' 3,290 s in the report leave 3.3 times. How long the audit
of ``7a17819`` would have run on the loaded machine is unknown beyond its 60 minutes, so its margin
is not known.

Each check's time in the sign-off of the ECO top, from the report of its run on the build of
``655cb97``, with ``-j 6`` and a scan shift simulation beside it:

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

Not checked
-----------

- The times of the release runs in the first table are those that each run's report gave. Their
  folders are not on this machine, and none of them was read again.
- The audit's log gives no time for any step or search. The split inside its last 2,657 s, the
  time of one port search and the share of the path exceptions are therefore not established.
- A file's time dates only its last write. The audit's table is written as it goes, so only its
  end is dated.
- The audits of the release tops in the clean release build had not run when this was written.
- The grade's sign-off ended in SIGNOFF FAIL on drc and lvs, since its GDS lacks 844,347 wires,
  vias or pins of the layout. That has no bearing on the audit, whose four checks passed.
