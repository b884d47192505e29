Late change 2: NET_CONTROL as a metal-only ECO
==============================================

NET_CONTROL (0x120, core domain) holds event flits from reset until software releases them, and
shows whether any are waiting. Release 2.1 makes the change on release 2.0's routed top with the
spare cells that release 2.0 placed on the spine, by connection alone: no cell is added, removed,
resized or moved. The RTL, interface and bench changes are the patches of ``eco2/``, which
``make eco2-src`` applies over release 1.1's patched copy. The ECO stages of ``flow/eco2/`` start
from release 2.0's ``route.odb``, whose DEF equals its digest in ``runs/release.sha256``. Figures
are from the build of ``b35b181`` unless a row names another run.

Patch and proof
---------------

Synthesis of the patched top at 1.0 ns gives 16,527 registers (one more, EVENT_HOLD), and the
equivalence checker proves the netlist equal to the patched RTL (``make lec-eco2-synth``). That
netlist is the sign-off's ``files.synth``. A fresh synthesis restructures logic far from the change,
so the spare mapping is not taken from it: we found, in release 2.0's netlist, the nets that
already carry each function the change needs (by simulating the netlist against the RTL's signals)
and wrote the difference as connections in ``flow/eco2/edits.tcl``. The routed ECO netlist, chains
and all, is proved equal to the patched RTL with ``scan_en`` held at 0 (``make lec-eco2-route``).

============================================  ==========================================  ==========
Function                                      Cells (cluster)                             Clock
============================================  ==========================================  ==========
0x120 decoded as 0x100 in the ring decode     NAND2 2, OR2, OAI21 (2)                     ring_clk
CLUSTER_ID written only without address bit   AND2 2, OR2, INV 2 (2, 3)                   clk
EVENT_HOLD, set by ``rst_n``                  SDFH, OAI21, AO21 (2)                       clk
Read data bits 0 to 4 at 0x120                AND2, AO21, NOR2, AOI21, OR2 3 (3)          clk
EVENT_HOLD to the send decision               INV 3 (3, 4, 5), OR2 (5)                    clk
EVENT_WAITING to the read data                INV 3 (5, 4, 3)                             clk
============================================  ==========================================  ==========

In all, 26 spares (INVx2 8, OR2x2 5, AND2x2 3, NAND2x1 2, OAI21x1 2, AO21x1 2, NOR2x1 1,
AOI21x1 1, SDFHx1 1) and 19 released pins move. The ring side needs no new comparator: address
bit 5 reaches the decode through two gates, and those gates now read bit 5 cleared when the rest
of the address is 0x100's, so 0x120 takes 0x100's decode (a permitted core-domain read or write)
while the held address keeps bit 5 for the core side.

::

    eco2: 26 spares used, 19 released pins moved, 57 nets touched

Clock and scan of the new flop
------------------------------

The EVENT_HOLD flop (``spare_2_38``) takes its clock from ``clknet_leaf_8_clk_trunk001_out_leaf_out``,
the leaf of the CLUSTER_ID register, which has only buffers between it and the ``clk`` port (no
clock gate)::

    clk -> clk_feed_0, clk_feed_1, clk_feed_2 -> clk_trunk -> clk_trunk0 -> clk_trunk00 -> clk_trunk001
        -> clk_trunk001_out_leaf_out_delay0_0, _delay0_1, _delay0_2, _delay1_0 -> clk_trunk001_out_leaf
        -> clkbuf_0_clk_trunk001_out_leaf_out -> clkbuf_3_0__f_clk_trunk001_out_leaf_out
        -> clkbuf_leaf_8_clk_trunk001_out_leaf_out (BUFx8) -> spare_2_38/CLK
 It joins chain 16 between ``cluster_id[0]`` and ``cluster_id[2]`` through SI, SE
(``net7871``, that region's enable) and QN. Chain 16 grows from 5,362 to 5,363 flops and turns
from straight to inverting; the floorplan check counts 16,521 chained flops and 31 spare flops left
with a tied clock (``make eco2-check-route``).

Route
-----

The router lays the whole wire of every touched net again (57 nets: the clock leaf, tie nets, the
scan net, reset and enable branches and every split net), so every other wire is held: the route
stage makes each other net special, with its wiring as special shapes that the router neither
moves nor routes, routes the touched nets on M2 to M6, and ``scripts/eco2_splice.py`` writes their
entries into release 2.0's DEF, leaving every other line as it was. A first route without the
holding moved two untouched nets (``_013992_`` and ``_040823_``)::

    eco2: 65767 nets held as special wiring
    eco2: 0 violations left
    splice: 57 nets from the route, 26 new, 65788 held
    eco2: 0 router markers
    eco2: 0 wiring faults
    eco2: 0 antenna violations

The router's count of uncounted markers (cells, supplies, fill and blockages) stays at release
2.0's 23, all of classes that run record ``router_uncounted_markers`` finds not real.

Masks
-----

``make eco2-masks`` compares release 2.1's GDS with release 2.0's layer by layer, by the top's
shapes and by its instances (a new via or a moved cell changes every layer it holds). Eleven masks
change, M1 to M6 and V1 to V5 (M1 through the landing of new V1 vias). The base layers, V6, M7 and
everything above are unchanged. A copy with one flop moved by a site fails on 14 frozen layers
(``make eco2-masks-fault``).

Timing
------

The two crossings were budgeted on release 2.0's database before the edit: the notifier's test for
waiting events had 72.4 ps of setup slack at SS, and a spare gate with its wire costs about 60 ps.
Three placements of the gate that holds the events were timed:

=======================================================  ==============  =========================
Attempt                                                  Worst setup,    Limit
                                                         func SS (ps)
=======================================================  ==============  =========================
OR2 at cluster 5 on every load of the test               +7.9            gate and wire on the test
AND2 at cluster 7 beside the send decision               -60.9           five hops for EVENT_HOLD
INV and NAND2 at cluster 5, before the test's buffer     -17.8           weak NAND2 pull-up
OR2 at cluster 5 before the test's buffer only (taken)   +12.9           gate and wire on the test
=======================================================  ==============  =========================

The event arbiter's priority update keeps the ungated test, as in the RTL. A first mapping had also
missed by 55.9 ps, because four spare inputs and 30 um of wire loaded ``access_address[3]``'s
output (now one inverter beside it), and EVENT_WAITING missed by 16.7 ps through three BUFx2 (now
three INVx2). No crossing needed a register at its receiving end.

Own timing of the routed top, on its extracted parasitics (``make eco2-final-timing``), and flat
timing of the top with its eight slices (``make eco2-flat-timing``), worst slack in ps:

=======================================  ===============  ===============
Check                                    Release 2.0      Release 2.1
=======================================  ===============  ===============
Top, func, setup SS / hold FF            +15.3 / +6.8     +12.9 / +8.1
Top, scan_shift, setup SS / hold FF      +601.1 / +9.4    +601.9 / +9.4
Flat, func, setup SS / hold FF           +8.2 / +8.6      +11.2 / +0.1
Flat, scan_shift, setup SS / hold FF     +601.1 / +9.4    +601.9 / +5.0
EVENT_HOLD crossing, setup SS / hold FF  none             +47.5 / +202.3
EVENT_WAITING crossing, setup SS / FF    none             +32.8 / +163.4
=======================================  ===============  ===============

The flat hold margin at FF fell to +0.1 ps on the output ``net_in_credit``. The output's budget
counts from the register nearest the mean clock arrival, which the constraints pick as they are
read, and the new sink and the rerouted leaf moved that pick from a sequencer register to one in
``u_slice5`` whose FF clock is 9.3 ps later. The path itself did not change.

Every sink of the touched leaf, hold at FF (``make eco2-paths``, beside release 2.0's leaf): the
new flop +61.1 ps, the other 21 sinks +22.7 ps or more, where release 2.0 had +22.4 ps or more.

Spares left
-----------

614 spares stay tied (``make eco2-spares``): clusters 0, 1 and 6 to 15 are whole, cluster 2 keeps
two each of NAND2, AND2, OR2, and one AO21 and one SDFH, cluster 3 keeps four INV, three NOR2 and
AND2, and one OR2, AOI21 and AO21, and clusters 4 and 5 keep six INV each.

Bench and mutants
-----------------

The bench keeps twelve runs, the most the sign-off takes: eight new tests join into three runs
(``hold_waiting+hold_reset+hold_ring_reset``, ``hold_answers+hold_edges`` and
``net_control_regs+net_control_busy+net_control_quiet``), and release 2.0's runs that no fault case
names are joined in twos and threes. Every run writes CLUSTER_ID and then EVENT_HOLD 0 after each
``rst_n``, except those that test the hold. Each of the change's eight fault cases fails the test
it was written for. The sign-off's mutant draw caught 29 of 30 (control 20 of 20), the survivor
being release 2.0's lost reset of ``event_pulse``; only one mutant fell in the changed lines. A
draw kept to the ring client and the notifier, outside the project's configuration, put three in
the changed lines, all caught, and its two real survivors got tests (answers and events taking
turns after the release, and an ID read at 0x001 answering ERROR).

Sign-off
--------

The first whole run of ``bobolink_qu_1000_eco2`` with ``--record``, on this build at ``a0b3d44``,
passed 29 checks, among them frozen, equiv, rtl, gatesim, slack, clocks, drc and lvs::

    PASS  frozen       14 of 14 items passed, 208 s
            note: clock_tree: frozen.except allows 1 changes
    figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=57
    slack pass setup/func/SS 0.013973 ns (at least 0), core0_req_opcode[1] to u_port0.room_left[6]$_SDFF_PP1_/D
    slack pass hold/func/FF 0.007347 ns (at least 0), ring_in_data[2] to u_ring_client.word_data[2]$_DFF_P_/D

It failed two checks. ``levels`` found the grade's slice GDS remade since its own sign-off run in
this build; the slice's run again passed, and ``levels`` with it. ``faults`` caught only the
change's eight cases, because release 2.0's cases patch ``build/eco1/src``, which this
configuration's bench does not read. They are planted in release 2.1's copy now
(``signoff/bobolink_qu_eco2_released.faults.toml``), and the two whose lines release 2.1 changes
have copies made on its RTL. That run's power (19.1 mW) lacked the slices, whose run did not match;
the figure was renewed with the slice's run in place (179.2 mW), and with it the static drop: VDD
1.41% at ``u_slice6``, VSS 1.40% at the spine's clock buffers, VDDA 0.12%, as in release 2.0. The release bars are the release
run's (run record ``signoff_release_2_1``).

Not checked or open
-------------------

- The mapping was found by simulating release 2.0's netlist and checked by the equivalence proof.
  A change that needs a function the netlist does not already carry would need its own gates.
- The sign-off's mutant draw puts one mutant in the changed lines. The focused draw above is not
  part of the configuration.
- ``rst_n`` falling during a NET_CONTROL write, and ``ring_rst_n`` falling while one is crossing,
  are not tested. EVENT_WAITING is checked only where a test knows its value.
- The models' arcs of ``core7_rsp_tag[6]`` moved by 15.7 ps at SS for a reason we did not trace.
