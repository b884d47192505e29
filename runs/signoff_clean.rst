Sign-off from a clean build
===========================

We rebuilt both levels into an empty build folder on a new machine and ran the whole sign-off of
each, to confirm that ``make signoff`` stands on committed files alone.

Commands, from a checkout whose ``build`` was an empty folder::

    make -j4 slice-gds slice-views slice-final-timing top-gds top-final-timing bump-sources \
      bump-sources-fault flat-timing flat-timing-fault check-floorplan slice-check-route \
      top-check-route scan-shift-slice scan-shift-top four-state-slice four-state-top checks-faults
    signoff run -j 4 signoff/qu_slice.toml --out SLICE_OUT
    signoff run -j 6 signoff/bobolink_qu.toml --out TOP_OUT

The make line is the prerequisite list of ``make signoff``. The two sign-off runs, which that target
runs one after the other, ran side by side here (19 and 60 minutes).

First try, at ``3fcb9a0``
-------------------------

Make stopped before any stage ran::

    make: *** No rule to make target 'build/pd3/slice/9_route.v', needed by 'scan-shift-slice'.  Stop.

The gate-level checks found their netlists with ``wildcard`` in ``build/slice`` and ``build/top``,
and fell back to folders of older builds when those files did not exist yet. In a clean build
they never exist when make reads its files, so the checks asked for a file that nothing makes. The
fix (``bbafd0c``) names the routed netlists by their stage targets, and drops the placed-top netlist
writer that the fallback used.

Second try, at ``bbafd0c``
--------------------------

Every stage and check ran, in about six minutes to the routed, extracted and checked top. The
rebuilt layouts equal the signed-off ones of ``d802814``: the flat timing, the flow's final timing
and every sign-off figure came out the same, and the ``record`` check passed at both levels.

::

    SIGNOFF PASS qu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bobolink_qu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==============================  ================  ================
Figure                          ``qu_slice``      ``bobolink_qu``
==============================  ================  ================
setup, func, SS                 +45.3 ps          +20.5 ps
hold, FF                        +3.3 ps           +12.3 ps
static IR drop, worst net       0.27%             1.40% (VSS)
cells placed                    25,664            97,426
mutants caught                  29 of 30          28 of 30
==============================  ================  ================

Flat timing gave a worst setup of +24.1 ps (func, SS) and a worst hold of +4.6 ps (scan_shift, FF),
as before.
