Late change 1: SENSOR_PEAK as an ECO
=====================================

SENSOR_PEAK (0x018, clear on read, ring domain) is added to release 1.0 as an ECO on its routed top.
The RTL, interface and bench changes are the patches of ``eco/``, which ``make eco1-src`` applies to
a copy under ``build/eco1/src``. Release 1.0's RTL and scripts are unchanged, and make rebuilds its
layouts from them byte for byte (see the sums below). The ECO stages of ``flow/eco1/`` start from
release 1.0's ``route.odb`` and each saves its own database. Figures are from the build of
``655cb97`` (stages) and ``6c072ea`` (checks), whose ECO databases are equal.

Stages
------

Synthesis of the patched top, with release 1.0's script and constraints, gives 50,198 cells and
16,526 registers (29 more). The equivalence checker proves that netlist equal to the patched RTL
in 9 s (``make lec-eco1-synth``)::

    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 9

- ``cones``: the fan-in of the 29 new registers (``peak_code``, ``peak_count``,
  ``reading_taken``), of the read data that enters ring word 1 and of the status bits of ring
  word 2, traced in the fresh netlist to registers and ports::

      cones: 63 registers (29 new), 269 gates, 130 boundary nets

- ``netlist``: the cones are copied into the routed top. Each of the 101 released nets that a cone
  reads gets a feed buffer of its own beside its driver, so that the released net gains one load
  and later repairs can work on new nets alone. The new flops are the release's scan flops and
  join the ``ring_clk`` chain after ``last_code[0]``. The gates left without load are swept::

      eco: 29 flops join the chain after last_code[0], before u_ring_client.sensor_cfg\[7\]$_DFFE_PP_
      eco: 298 cells created, 101 feed buffers, 69 cells removed

- ``place``: 16 spare clusters of 40 cells (INVx2 8, BUFx2 6, NAND2x1 4, NOR2x1 4, AND2x2 4, OR2x2
  4, AOI21x1 2, OAI21x1 2, AO21x1 2, OA21x2 2, SDFHx1 2) with one tie cell for every eight go along
  the spine at y = 30 um, below the sensor's keep-out. Fillers are removed only around each group
  of new cells, until the freed sites hold 1.5 times their area, and the new cells are placed with
  every released cell locked. The gaps left are filled again::

      eco: 964 fillers removed in the windows
      [WARNING DPL-9537] On the routed layout 70 cell(s) moved over 12 rows, eco1_gate_187 by 10.1 um
      eco: 399 new cells and 720 spare cells placed, at most 10.1 um from their targets
      [INFO DPL-0001] Placed 711 filler instances.

- ``repair`` and ``hold``: design repair at SS, then hold repair at FF in func and in scan_shift
  with an 8 ps margin, with every released cell and net held. Neither found anything to mend, since
  every new path is a ``ring_clk`` path and the new cells sit within 10 um of their neighbours::

      eco: func hold repair added 0 buffers         worst slack min 11.5
      eco: scan_shift hold repair added 0 buffers   worst slack min 12.2

- ``route``: every net on a new cell and every released net that lost a pin (632 nets) loses its
  wires and is routed again inside the router's incremental session. The three markers left are
  release 1.0's M6 spacing markers between VDD and slices 0, 4 and 6. The sign-off's routing check
  passes, since it leaves spacing between supply wires to its DRC, which did not sample them::

      eco: 632 nets routed again
      eco: 3 violations left
      eco: 0 antenna violations

- Extraction, GDS and the top's final timing use release 1.0's own scripts on the ECO database.

.. image:: ../doc/images/eco1_patch.png

The picture shows the patch area at the west end, with the new cells highlighted among the ring
client's released cells (``make eco1-picture``).

What changed
------------

==========================================  ==============  ==============
Figure                                      release 1.0     late change 1
==========================================  ==============  ==============
placed cells                                63,421          64,471
cells added (frozen check)                                  1,119
cells removed                                               69
cells moved or resized                                      0
nets routed again (frozen check)                            761
setup, func, SS (layout tool)               +39.8 ps        +39.8 ps
hold, func, FF (layout tool)                +7.0 ps         +7.5 ps
hold, scan_shift, FF (layout tool)          +8.1 ps         +10.5 ps
flat timing, func SS setup / func FF hold   +33.0 / +7.0    +33.0 / +7.5
==========================================  ==============  ==============

Cells added by role (``make cell-accounting-eco1``): 29 registers, 269 cone gates, 101 feed
buffers, 640 spare cells and 80 tie cells. The cells removed are 68 logic gates and one repair
buffer of the released cones. The 761 changed nets are 479 new, 69 gone and 213 rerouted; their
wiring has 1,105 M1, 3,593 M2, 2,302 M3, 783 M4, 229 M5, 27 M6 and 2 M7 segments before and 3,430,
9,147, 5,493, 2,106, 959, 163 and 13 after. The supply wiring (every special net, M8 and M9 among
them) is unchanged, and so are the ports, pins, pin order, outline and the slices' GDS.

Checks
------

- [frozen] of ``bobolink_qu_eco1`` against release 1.0's ``route.def`` keeps ports, pins, pin
  order, outline, placement and the clock tree. Its except list is generated
  (``make eco1-frozen-list``): the 69 removed cells, the new registers and the spare flops, which
  are new sinks of the clock tree. The check counts no fillers, so no entry covers the fill.
- The project's floorplan check on the ECO top passes, with 16,520 flops on the 20 chains and 32
  spare flops with a tied clock. It first failed on those 32, and now counts a scan flop whose clock
  a tie cell drives as a spare.
- The gate-level scan shift of the ECO netlist passes on all 20 chains (chain 19 now 434 flops,
  was 405), and the four-state run finds no unknown control output after reset.
- Flat timing of the ECO top with its eight slices passes in both modes at SS and FF.

Faults met on the way: the first netlist gave a feed buffer and its net the same name, which the
sign-off's netlist reader refused (now ``eco1_feed_N`` and ``eco1_fed_N``), and one cone input is
the ``test_mode`` port, which is taken behind its input buffer.

Not checked here: the spare cells are placed and tied but no change has used them yet, and nothing
tests that a metal-only edit can reach them. The new flops stay in the position of the chain that
follows their names, not an order along the clock tree.
