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
