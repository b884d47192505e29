Release digests
===============

The speed grade shares the release's scripts and constraints, and reaches its own values through
settings whose defaults are the release's. A default that moves would change release 1.0 or 1.1
without any check failing, since both still pass on their own. We now compare the layouts that a
build of main gives with the sha256 of the released ones, which ``runs/release.sha256`` holds with
each file named under the build folder. ``make release-digests`` compares the three routed DEFs,
and ``make released-slice-global`` the slice's globally placed DEF, which is as far as CI takes the
slice.

=========================  ====================================================================  =========================
File                       sha256                                                                Target
=========================  ====================================================================  =========================
``slice/9_route.def``      ``770a6b4c8c9b25dda0cc4b91fe626b57be8cbe3b38a228dfa55fc99e3bea7770``  ``release-digests``
``top/route.def``          ``d2f865af5cfb52298a15590825480ba76836ff10aca25f6a913f23a6477e7c88``  ``release-digests``
``eco1/route.def``         ``f3be5e9dbe95661a0f9a6e5bd51c46cd4727f84e143dfbc66fb318feaa43eeff``  ``release-digests``
``slice/4_global.def``     ``2d154e9c850d931c696f010bb164b471e4f71d5440befb201f2d00b2c7ab2860``  ``released-slice-global``
=========================  ====================================================================  =========================

The routed digests are those of the release 1.1 run (run record ``signoff_release_1_1``). The placed
DEF has no release run of its own, so we took its digest from a clean build of ``b0d2732``, whose
routed DEFs matched the three above. The DEFs carry no date, path or tool line, so each whole file
is compared. The placed DEF came out the same from two clean builds, from a build in another
folder, and from clean builds of ``486fe54`` and ``65714f4``. A separate clean release build at
``b0d2732`` gave a byte-equal ``4_global.odb``.

Runs
----

We ran each target alone in a clean clone of ``65714f4`` with an empty build folder, with the
layout tool at its pinned 4 threads and at most two make jobs::

    make slice-global build/slice/4_global.def             10.4 s
    make released-slice-global                              0.1 s
    make released-slice-global-fault                        9.4 s
    make -j2 slice-views                                   29.9 s
    make -j2 build/top/route.def build/eco1/route.def     151.6 s
    make release-digests                                    0.6 s
    make release-digests-fault                              0.6 s

::

    slice/4_global.def: OK
    slice/9_route.def: OK
    top/route.def: OK
    eco1/route.def: OK

The same clone, moved on to ``d245479`` (the grade settings in the shared scripts, each off by
default), redid the slice from its clock tree on and both tops, and every digest still matched. A
separate release rebuild, at ``d245479`` when it ended, gave the same three routed digests.

Faults
------

``released-slice-global-fault`` places a copy of the slice's grid stage twice. With the release's
constraints the copy must match the digest, so that a failure can only come from the setting. With ``tests/cases/qu_slice_period_moved.sdc``, which sets the core period to the grade's
1.0 ns and then reads the release's constraints, it must fail and name the DEF::

    slice/4_global.def: OK
    released slice: caught: slice/4_global.def: FAILED

==============================  ===================  ================
Core period                     1066.6 ps (release)  1000 ps (fault)
==============================  ===================  ================
timing-driven worst slack       57.6 ps              18.0 ps
final HPWL                      135,748 um           137,220 um
components in the DEF           21,199               21,337
sha256 of ``4_global.def``      ``2d154e9c``         ``b16f4d11``
==============================  ===================  ================

``release-digests-fault`` links release 1.0's routed top in place of the ECO top's DEF. The check
must fail on that file alone::

    slice/9_route.def: OK
    top/route.def: OK
    eco1/route.def: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match
    release digests: caught: eco1/route.def: FAILED

A digest list without a file's line fails with ``no digest in``, and a missing DEF fails as
unreadable. We saw both once by hand.

Not checked
-----------

The GDS files are not compared, because they carry the time of their merge. The placed DEF stands
for the slice only, so a setting that acts on the top, or on the slice after global placement, is
caught by ``release-digests`` in the sign-off and not in CI. At the time of these runs neither
``make signoff`` nor ``make ci`` called the four targets, which ran by name.
