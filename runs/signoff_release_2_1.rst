Release 2.1: release run
========================

``make -j3 signoff SIGNOFF_FLAGS="-j 6 --release"`` ran in a clean clone beside the lock, built at
``941a68b`` and fast-forwarded to ``bc1ae2b`` before ``make signoff`` began. The commits between
add a folder that a clean build lacked (the four-state fault case), the crossing report on release
2.0's top, release 2.1's configuration, fault cases and bench patches, and its sign-off record; no
layout stage was redone by them. The run took 3 h 45 min and ended with every verdict a pass::

    SIGNOFF PASS qu_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS qu_slice_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS bobolink_qu: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS bobolink_qu_eco1: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS bobolink_qu_1000: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS bobolink_qu_1000_eco2: 32 passed; not applicable: antenna, rebuilt

The five released routed DEFs matched ``runs/release.sha256``, and release 2.1's routed DEF equals
that of the working build (sha256 ``53f54847ad71...``). The lock checks ran beside the lock and
passed.

Not kept: after the run had ended, a script meant to run the tops in another order started the
sign-offs of ``bobolink_qu_1000`` and ``bobolink_qu_1000_eco2`` again and was stopped at once, but
it had emptied their run folders. Their verdict lines above are those that the make run printed;
their reports, each check's time and the tops' audit times of this run are lost. The figures of
release 2.1 in the README come from its first sign-off run (run record ``eco2_event_hold``).

Signed off again
----------------

Release 2.1's two 1.0 GHz tops were signed off again with the release bars, from a clean clone
beside the lock (``3c876fc``, pulled to ``1370957`` before the sign-off began) whose build folder
is the release run's kept build, so no layout stage was redone; the run folders' reports are now
copied out before any run starts (``scripts/keep_report.sh``). ``make signoff-grade`` runs the
grade's slice and then its two tops. The first start failed the lock, because the clone predated
the lock's two new limits files. The second gave::

    SIGNOFF PASS qu_slice_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL bobolink_qu_1000 (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, rebuilt
    SIGNOFF FAIL bobolink_qu_1000_eco2 (not signed off): 31 passed; failed: faults; not applicable: antenna, rebuilt

Both tops' faults checks stopped on a full disk (``OSError(28, 'No space left on device')``),
with every other check passing; both were started again once space was freed. Each check's time
and the timing audits against their time-outs (``scripts/check_times.py``, excerpt)::

    check                     slice_1000                top_1000                    eco2
    bench                  pass 12.0 min           pass 18.6 min           pass 21.5 min
    mutants                pass 22.8 min           pass 88.9 min           pass 85.6 min
    gatesim                pass 21.1 min           pass 41.1 min           pass 51.8 min
    routing                pass 11.0 min           pass 25.1 min           pass 52.6 min
    ir                     pass 15.1 min           pass 28.7 min           pass 33.7 min
    drc                    pass 18.2 min           pass 96.0 min           pass 96.2 min
    clocks                 pass 14.4 min           pass 78.6 min           pass 67.7 min
    faults                  pass 3.3 min           error 3.0 min           error 6.0 min
    verdict                         PASS                    FAIL                    FAIL
    audit slice_1000 func SS: 7.2 min of 60
    audit slice_1000 scan_shift SS: 4.8 min of 60
    audit top_1000 func SS: 49.4 min of 180
    audit top_1000 scan_shift SS: 43.7 min of 180
    audit eco2 func SS: 52.0 min of 180
    audit eco2 scan_shift SS: 47.6 min of 180
