Slice grid over the SRAMs, top clock balance and hold ECO
=========================================================

The slice's static drop (0.79% against its 0.5% share) was the last open sign-off item of the
slice. Mending it changed the slice's views, so the top was rebuilt on them, and that rebuild
brought out four faults in the top's flow: a global-route gate that was too strict, a clock
balance that set the slices late, one hold end that routing left at +0.8 ps, and port budgets
that the flow counted from another register than the sign-off.

Scripts at ``9487a03`` (grid), ``474e3c2`` (gate), ``c24755b`` (balance and ECO) and ``d802814``
(budgets). Each step rebuilt the stages that its change touched (``make slice-gds slice-views
slice-final-timing top-gds top-final-timing``, then ``make flat-timing``).

Slice grid
----------

The drop peaked on the west SRAM. Each SRAM (8.36 x 33.6 um) draws about 3 mW through its M4
supply lines, and the core's M5 straps at a 5.4 um pitch gave it two straps of each net. The SRAM
grid now has its own M5 straps at 1.08 um, joined to M4 below and to the M6 pins above, and no
halo, so that the core's straps reach the SRAM's edge and the rails beside it keep their vias (a
2 um halo left one rail row with no via over 11 um). No signal pin lies over the SRAMs.

::

    VDD.log  Worstcase IR drop: 1.66e-03 V   Percentage drop  : 0.26 %
    VSS.log  Worstcase IR drop: 1.67e-03 V   Percentage drop  : 0.27 %

==============================  ================  ================
Slice                           before            after
==============================  ================  ================
IR drop, VDD and VSS            0.79%, 0.78%      0.26%, 0.27%
setup, func, SS (own final)     +43.6 ps          +46.9 ps
hold, func, FF (own final)      +5.1 ps           +4.6 ps
routing markers                 0                 0
==============================  ================  ================

The drop is from ``signoff run --only ir`` on the new layout; the timing is the flow's own final
timing on extracted parasitics.

Global-route gate
-----------------

The first top on the new views stopped at global route on one edge of held-back capacity 2 used
by 3 nets, at the east end of slice 3's pins. The gate took an edge's whole track count as the
held-back capacity over 0.8, rounded down, which gives 2. The router rounds the held-back figure
down, though: the same design had 13,655,216 tracks of resource with no adjustment and 10,403,533
with 0.2 held back, a ratio of 0.762 against 0.8. An edge of held-back capacity 2 therefore has 3
tracks. The gate now rounds up, and the top routed with no violations (the one marker of the last
layout, a VSS strap end beside slice 4, is gone too).

Clock balance
-------------

Flat timing of that top failed func at SS by 17.2 ps on the port input ``net_in_flit[62]``, where
the top's own timing gave +25.5 ps. The port budgets count from the mean clock arrival at the
registers, and in the flat design the slices' 67,000 registers arrived 36 ps after the top's, so
the budget started 43 ps later than the top's own timing put it.

The trunk taps each slice early by the latency that its view gives, and the balance took that as
the mean of the view's min and max clock-tree paths at a 20 ps slew. Flat timing shows that the
view's max path is the one to use:

===========  =========  =================================  =====================  =============
Slice        Pin slew   Register arrival after the pin     View at that slew      Mean of the
                        (min, mean, max)                   (max path)             min and max
===========  =========  =================================  =====================  =============
u_slice0     18.9 ps    304.8, 317.8, 334.1 ps             318.4 ps               295.6 ps
u_slice3     57.7 ps    319.8, 332.9, 349.2 ps             332.7 ps               (at 20 ps)
===========  =========  =================================  =====================  =============

The balance now reads the view's max clock-tree path at the slew measured at each slice's pin.
After it, flat func SS passes at +0.3 ps on the same kind of port path, which carries ten hold
buffers left from global route.

Hold ECO
--------

The rebuilt top met setup by 16.5 ps at SS but left one core end, ``u_sequencer.pop_index[5]``,
at +0.8 ps of hold at FF. Its launch hangs on a clock gate of tap 3 and its capture on the
delayed leaf of tap 4, 72 ps apart. Global route had repaired it with the 15 ps margin, and
routing took 14 ps of that.

A new stage reads the routed database and its extraction, buffers every end under 10 ps of hold
at FF in the functional mode, places the new cells with the others locked, and routes the touched
nets again. The first version called ``repair_timing -hold`` there, which inserted 5,614 buffers
and resized 1,444 cells for the one end that the reports put under the margin, and cut setup at
SS to +1.8 ps. The stage now puts one buffer ahead of each such end.

::

    eco: round 0, u_sequencer.pop_index[5]$_DFF_P_/D at 0.8 ps
    eco: 1 cells added or resized
    eco: 2 nets routed again
    eco: 0 violations left

Port budgets
------------

The whole sign-off of ``c24755b`` (slice and top, ``--record``) passed the slice and every check of
the top but one::

    FAIL  slack        38 of 39 items passed, 837 s
            fail setup/func/SS: -0.003665 ns (at least 0), net_in_flit[28] to
            u_net_ingress.in_flit[28]$_DFF_P_/D; 10 of 34849 endpoints miss, by 0.02281 ns in all

The run was stopped there, before its DRC and mutant checks ended. The flow's own final timing
had +16.5 ps on the same input. The SDC counts port budgets from the register that lies nearest
the mean clock arrival, and picks it as it is read. The flow read the SDC with the database,
before its parasitics, and picked a register whose late arrival came out at 753.7 ps once the
SPEF was read; the sign-off, which reads the SPEF first, picked one at 801.1 ps. The top's stages
now read the SDC again once their parasitics are known (after the tree and its balance, at shift
hold, at global route, in the ECO, in final timing and for the views). The repairs then see the
input paths as the sign-off does.

Top figures
-----------

The flow's own final timing on extracted parasitics and the flat timing of ``make flat-timing``:

================================  ===========  ===========  ===========  ===========
Top                               first        balance      after ECO    budgets
                                  rebuild      fixed        (c24755b)    (d802814)
================================  ===========  ===========  ===========  ===========
setup, func, SS                   +25.5 ps     +16.5 ps     +16.5 ps     +17.1 ps
hold, func, FF                    +9.1 ps      +0.8 ps      +12.1 ps     +10.5 ps
hold, scan_shift, FF              +9.1 ps      +0.8 ps      +10.3 ps     +10.5 ps
flat setup, func, SS (design)     -17.2 ps     +0.3 ps      +0.3 ps      +24.1 ps
flat hold, scan_shift, FF         +4.6 ps      +0.8 ps      +4.6 ps      +4.6 ps
sign-off setup, func, SS                                    -3.7 ps      +20.5 ps
routing markers                   0            0            0            0
================================  ===========  ===========  ===========  ===========

At ``d802814`` the ECO buffered three ends (5.2 to 9.4 ps of hold at FF). A clean build of
``cb4f50b`` (``make`` into an empty folder) gave the routed DEF, netlist and SPEF of ``c24755b``
byte for byte, so the RTL change of ``8f1caf9`` left both netlists and the layouts unchanged. The
sign-off of the ``d802814`` layout is in ``signoff_final``.

Not done here: the ``net_in_flit`` inputs carry about ten hold buffers each from the repairs
before routing, where the placement's wire estimates were short (58 ps of hold to spare at FF on
``net_in_flit[28]`` in ``c24755b``). They were left as they are.
