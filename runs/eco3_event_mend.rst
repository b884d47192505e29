Late change 3: event flit mend and reset bound
==============================================

Release 2.1's notifier could send a second event flit with the state that the first one already
carried. ``event_pending <= changed | (event_pending & ~event_sent)`` set a queue's pending bit
again when its full or empty flag changed in the cycle in which its flit was sent, although that
flit already carried the change. A push into an empty queue and a pop of it one cycle later gave two
flits with empty at 1 and EVENT_COUNT 2. The mend, ``(changed | event_pending) & ~event_sent``, is
``eco3/rtl.patch`` over release 2.1's patched copy, and release 2.1.1 makes it in metal only on
release 2.1's routed top. The same change restores the reset bound that the documents state and
narrows two waivers of the shared top configuration. Figures are from the build of ``c21fa11``.

Test
----

``event_once`` (``eco3/tb.patch``) changes one queue twice and back, 0 to 6 cycles apart from
empty and from full, and sweeps a returned ``net_out`` credit from 10 cycles before to 15 after the
second change. A flit that repeats the state of the flit before it fails, and each sweep must have
hit the cycle in which the first flit is chosen. The released notifier
(``tests/cases/eco3_event_repeat.patch``) fails the run ``events+ordering+remote+event_once``::

    BENCH FAIL at 8452.000 ns (cycle 8452): TRY_POP 1 cycle after a PUSH of empty queue 19: queue
    19 sent the same state twice in a row, full 0 empty 1 in cycles 8393 and 8394, with no change
    between them

Each of the three parts fails on its own on the released notifier, and none on the mend. With the
mend, the bench passes 16 of 16 items at 64 Gb/s each way, with coverage 100% of lines and 98.7%
of branches (``make bench-eco3``).

Edits
-----

The synthesized netlist of release 2.0, which release 2.1 keeps, builds each pending bit's next
state in one gate. Edits were found from each flop's D and checked against the gate's form by
``flow/eco3/edits.tcl``:

- 30 bits: an OA331 ``(c | p | p) & (c | ns_a | ns_b) & r``, whose B1 moves from the change ``c``
  to ``ns_b``.
- Queue 14: the same OA331, but its change net climbs to M7. A first build moved its B1 too, and
  the route, which lays touched nets again on M2 to M6, changed M7 and V6 (``compare_gds: 2 frozen
  layers changed``). The flop now takes ``(ns_a | ns_b) & next`` from an OA21 spare, and the script
  stops on any touched net that reaches M7.
- Queue 0: an AO32 ``(r & ns & p) | (r & c)``, whose change term takes ``ns`` through an AND2
  spare.

::

    eco3: queue 0 takes spare_5_22, 16.0 um from _075181_
    eco3: queue 14 takes spare_5_36, 12.2 um from its flop, since _041466_ reaches M7
    eco3: 2 spares used, 32 released pins moved, 69 nets touched
    eco3: 0 router markers
    eco3: 0 wiring faults
    eco3: 0 antenna violations

The synthesized patched RTL and the routed ECO netlist are both proved equal to the patched RTL
(``make lec-eco3-synth lec-eco3-route``: EQUIVALENT). The masks that change against release 2.1 are
M1 to M6 and V1 to V5 (``make eco3-masks``). The abstract equals release 2.1's byte for byte, and
the models' 3,094 arcs move by at most 1.31 ps at SS (``make eco3-abstract``). Scan shift passes
on all 20 chains, the four-state run finds no unknown output, and the floorplan check passes.

Reset bound
-----------

``set_max_delay 900 -from [get_ports {rst_n ring_rst_n}] -to [all_registers]`` had no
``-ignore_clock_latency``, so the bound counted from the capturing clock's arrival and grew by its
insertion. Late change 3's constraints (``constraints/bobolink_qu_1000_eco3.sdc``) set
``reset_bound_ignores_insertion``. ``make eco3-resets`` times both resets at SS on both tops, each
under its own constraints::

    eco3:     reset rst_n: 4248 endpoints, worst slack -128.9 ps, arrival 1011.3 ps, required 882.4 ps
              at u_sequencer.u_pop_arbiter.priority_mask[3]$_SDFFE_PP0P_/D, 419 missed
    eco3:     reset ring_rst_n: 104 endpoints, worst slack 458.9 ps, arrival 424.1 ps, 0 missed
    released: reset rst_n: 4248 endpoints, worst slack 496.4 ps, arrival 1009.7 ps, required 1506.0 ps
    released: reset ring_rst_n: 104 endpoints, worst slack 570.9 ps, arrival 424.1 ps, 0 missed

The core reset reaches the core domain's registers through the synchronizer's clear and its scan
bypass gate into their synchronous resets. Of the 1,011 ps, 258 ps are a chain of five repeaters
(BUFx2, INVx1 and INVx2) from the pin to the bypass gate, and the rest is the synchronized reset's
tree. Wiring alone cannot shorten either: the spares are no stronger than the repeaters, and moving
the bypass gate's reset input to an earlier repeater leaves the path through the synchronizer's
clear, which arrives about 40 ps later. The miss stays open (``tb/pending``). Release 2.2, laid out
afresh under the same constraints, meets the bound (path group +118.9 ps at SS).

Waivers
-------

- ``constant_output`` names bits 49 to 2 of ``net_out_flit`` (48), where it named the whole port.
  Bits 63 to 61 are fixed by both flit formats too, but the netlist drives them from logic, so the
  check finds them not constant, and naming them would fail its ``listed`` item.
- The ring client's two samplers of the raw resets are a ``synchroniser`` entry, and the reset
  assertion entry (``other``) names the units behind the synchronizers and the slices' reset
  inputs; late change 2's EVENT_HOLD spare has an entry in its own configurations.

``--only structure,crossings`` passes on releases 1.0, 1.1, 2.0, 2.1 and 2.1.1 with the narrowed
entries (2 verified synchronizers, 4,343 crossings under the assertion entry on release 2.1.1).

Sign-off
--------

The grade's slice was signed off again with the release bars on this build
(``SIGNOFF PASS qu_slice_1000: 30 passed``), and late change 3's top with ``--record``::

    OPEN  slack        38 of 39 items passed, 294 s
            fail setup/func/SS: -0.10962 ns (at least 0), rst_n to
            u_sequencer.u_pop_arbiter.priority_mask[3]$_SDFFE_PP0P_/D; 134 of 34909 endpoints miss,
            by 2.857 ns in all [open: ...]
    PASS  frozen       13 of 13 items passed
    PASS  faults       28 of 28 items passed
    PASS  mutants      2 of 2 items passed (survivor 29, release 2.1's)
    SIGNOFF OPEN bobolink_qu_1000_eco3 (not signed off): 30 passed; open: slack; not applicable:
    antenna, rebuilt, record

The sign-off's own extraction puts the miss at 110 ps on 134 endpoints, against 129 ps on 419 in
ours. Every other timing item passes: hold +7.3 ps at FF, as release 2.1. Power on the workload is
179.18 mW, as release 2.1, and the IR drop check passes.

A second run with the release bars, on the same layout rebuilt at ``5df8ccb`` (its routed DEF
unchanged), passed every other check, the record among them, and failed on the open item, since
the release bars allow none::

    PASS  faults       28 of 28 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF FAIL bobolink_qu_1000_eco3 (not signed off): 31 passed; failed: slack; not applicable:
    antenna, rebuilt

Release 2.1.1 is therefore not signed off, and release 2.1 stays the signed-off release.
