Release 1.0
===========

Release 1.0 is the layout of the closure rework (run record ``closure_rework``) with the bench's
newer checks and the register-file model's read check. We took a clean checkout of ``10f9e78`` with
an empty build folder and ran the project's sign-off target with the release bars::

    make signoff SIGNOFF_FLAGS="-j 6 --release"

It rebuilt both levels from synthesis, ran the project's own checks (flat timing, floorplan and
scan checks, the gate-level shift and four-state runs and the fault cases of each), and then the
whole sign-off of the slice and of the top, one after the other, in 86 minutes. The rebuilt
routed layouts equal those of ``74dd4e1`` byte for byte (``route.def`` and ``9_route.def``), and the
``record`` check found every recorded figure within its bound at both levels.

::

    SIGNOFF PASS qu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bobolink_qu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================================  ================  ================
Figure                                         ``qu_slice``      ``bobolink_qu``
=============================================  ================  ================
setup, func, SS                                +29.0 ps          +52.5 ps
hold, FF, both modes                           +9.0 ps           +6.3 ps
static IR drop                                 0.26% VDD,        1.50% VDD,
                                               0.27% VSS         1.87% VSS,
                                                                 0.12% VDDA
power, workload, SS                            18.8 mW           168.8 mW with
                                                                 the slices
cells placed                                   21,714            63,421
mutants caught                                 29 of 30,         29 of 30,
                                               control 19 of 20  control 20 of 20
coverage, lines and branches                   100%, 97.4%       100%, 98.7%
port registers from their mean, SS             11.4 ps           11.3 ps
``clk`` registers' arrival, SS                                   770 to 797 ps
``clk`` registers' arrival, FF                                   441 to 466 ps
flat timing, worst setup and hold                                +33.0 ps (func,
                                                                 SS), +7.0 ps
                                                                 (func, FF)
=============================================  ================  ================

The top's registers' arrivals were read by us from the sign-off's own timing sessions of this run,
at every ``clk`` register of the top, slices and clock gates aside. ``make handoff`` on this build
then wrote every hand-off view and passed its own checks (``make handoff``, 26 files and their manifest in 5.6 minutes; the timing models agree with the routed top on all 80 figures).

CI (``.ci/run``) on a clean clone of ``10f9e78`` with an empty ``HOME`` passed all 10 steps in
22.3 minutes, beside this run.

Open at this release, as the README lists: the survivors 29 (top), 5 and 97 (slice), argued in the
bench notes; the timing models' difference from the open timer on six ``rsp_ready`` setups; the
top's VSS drop of 1.87% against its 2.0%; three M6 spacing markers that the top's route leaves
between VDD and slices 0, 4 and 6.

Not judged: those three markers. The router's own check of the top's route and hold-ECO stages
reports them (``route_drc.rpt``, ``eco_drc.rpt``), but the sign-off's routing check leaves spacing
between supply wires to its DRC, which checks a sample of windows and did not take them in.
