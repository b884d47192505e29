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
of them at once. Its time in the sign-off's own runs of the top, as each run's report gave it:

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
================================================  ==================================  ============

The audit takes 54 to 76 minutes on the release layouts, and longest where other timer sessions
run beside it. Where inside the audit that time goes is to be read from the command's own run: the
audit's script, command line and log, which the run's folder holds (``build/signoff/bobolink_qu/``
or the ``--out`` folder), and each check's time in its ``report.json``. The folders of the runs above
are not on this machine, so that split is not given here. A sign-off of the release top on a rebuild
of the release will supply it.

An earlier version of this record split the audit's time by step, port search and group of
exceptions. Those figures were measured by a method the project no longer uses, and they are
withdrawn until the command's own logs of a release run are read:

- a whole audit of 51.5 minutes, and its split into the census before and with the exceptions,
  the exceptions' coverage and the port registers,
- 3,188 port searches (1,594 port directions, twice) taking 85% of the audit, each visiting all
  of the top's timed endpoints at 0.7 to 1.6 s a search,
- the exceptions adding about 12% to each search, most of it from the clock-crossing bounds,
- each search running about twice as slow beside four other timer sessions.

The count of 71,136 timed endpoints stands, since the sign-off's own record gives it
(``runs/signoff.csv``). Whether the path exceptions add much to the audit is open until its log is
read. Release 1.0's constraints and scripts stay as they are.

Fix
---

Both top configurations set ``patience = 3``, which triples every time-out of the sign-off (180
minutes for a timer session). The longest audit of the command's own runs, 76 minutes in the
release 1.1 run, leaves a margin of 2.4 times. How long the audit of ``7a17819`` would have run on
the loaded machine is unknown beyond its 60 minutes, so its margin is not known.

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

The times above are those that each run's report gave when it ran. The run folders, with their
logs and reports, are not on this machine, and none of them was read again for this record.
