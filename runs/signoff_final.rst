Sign-off of the frozen design
=============================

Both levels were signed off whole, with ``--record``, on the frozen RTL (``8f1caf9``), the bench of
``94ac95e`` and the layouts of ``d802814`` (run record ``top_balance_eco``). The build came from
``make slice-gds slice-views slice-final-timing top-gds top-final-timing`` into an empty folder,
with the project's own checks of ``make signoff`` run on it before the sign-off.

Commands, from a checkout of ``d802814`` whose ``build`` held that folder, each with an output
folder of its own outside it::

    signoff run -j 4 signoff/qu_slice.toml --record --out SLICE_OUT
    signoff run -j 6 signoff/bobolink_qu.toml --record --out TOP_OUT

The two ran side by side, 19 and 60 minutes. ``runs/signoff.csv`` holds their figures.

Verdicts
--------

::

    SIGNOFF PASS qu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bobolink_qu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice passed the same way at ``c24755b`` (same slice layout, older bench). The top failed there
on one check, setup at SS on the ``net_in_flit`` inputs (-3.7 ps), which ``d802814`` fixed (see
``top_balance_eco``). That run was stopped before its DRC and mutant checks ended.

Figures
-------

==============================  ======================  ======================
Figure                          ``qu_slice``            ``bobolink_qu``
==============================  ======================  ======================
setup, func, SS                 +45.3 ps                +20.5 ps
setup, func, TT and FF          +135.4, +179.2 ps       +149.0, +216.7 ps
setup, scan_shift, SS           +5,537 ps               +703.9 ps
hold, func, FF                  +3.3 ps                 +12.3 ps
hold, scan_shift, FF            +3.3 ps                 +12.5 ps
power, TT workload              18.9 mW                 21.0 mW
static IR drop                  0.27% VDD and VSS       0.76% VDD, 1.40% VSS,
                                                        0.12% VDDA
cells at synthesis              18,140                  49,992
cells placed                    25,664                  97,426
cell area                       4,955.3 um2             13,427.8 um2
die                             78.624 x 117.45 um      733.104 x 183.60 um
lines, branches covered         100%, 97.4%             100%, 98.7%
mutants caught                  29 of 30, control       28 of 30, control
                                19 of 20                20 of 20
DRC violations, router          0, 0                    0, 0
==============================  ======================  ======================

The top's power counts each slice only as far as its Liberty view states, and the SRAM and sensor
currents are assumed (Bobolink-QU plan, IR drop). The SLVT share, which the command does not
measure, is 0.8% of the routed slice's logic cells and 7.0% of the routed top's
(``make slice-check-route top-check-route`` at ``be912fb`` on the same layouts).

Notes of the runs
-----------------

What the command read or left out, from its notes:

- DRC ran on 36 of the slice's 96 windows and 282 of the top's 1406, drawn by its seed. 196,919
  markers of the top lie in 16 rules that stock blocks break too, and are not judged.
- LVS traced the GDS's metal and vias to the cells' pins; the kit has no LVS deck, and no device
  was extracted. The sensor and the register file are black boxes taken as their LEF pins.
- Equivalence and the RTL check compared with ``scan_en`` at 0, and not the scan outputs.
- The slices are timed at the top by their Liberty views, not flat; flat timing is the project's
  own (``make flat-timing``, worst setup +24.1 ps, worst hold +4.6 ps).
- The crossing entries for ``rst_n`` and the scan inputs are listed with a reason and not
  verified by the command. ``scan_shift`` was not searched for crossings.
- Power comes from activity without cell delays, so glitch power is left out.
- Surviving mutants: slice 5 (an inverted write clock of the second SRAM model) and 97 (the waiter
  table's pick logic), top 17 (a spurious read of slice 0 that the pop crossbar never takes) and
  29 (a reset term of the ring client's event pulse). The bench probes of ``94ac95e`` found no
  stimulus within the interface that kills the top's two.
