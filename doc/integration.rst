=============================
Bobolink-QU integration notes
=============================

Bobolink-QU is a 733.10 x 183.60 um block with its wide ports on the south edge, where the cluster
crossbar abuts it, and its clock, reset, ring and scan pins on the west edge. The ports themselves,
their timing and their protocols are given in the Bobolink-QU interface.

Pins
====

The south edge carries 1,484 pins, alternating between M3 and M5, in this order from west to east:

=====  =====================================  =====
Group  Ports                                  Pins
=====  =====================================  =====
1      core 0                                 169
2      core 1                                 169
3      core 2                                 169
4      core 3                                 169
5      network (``net_in_*``, ``net_out_*``)  132
6      core 4                                 169
7      core 5                                 169
8      core 6                                 169
9      core 7                                 169
=====  =====================================  =====

Core ``k``'s group lies beneath slice ``k`` and the network group beneath the sensor bay, between
slices 3 and 4. Within a core group the order from west to east is ``req_valid``, ``req_ready``,
``req_opcode``, ``req_queue``, ``req_warp``, ``req_tag``, ``req_data``, ``rsp_valid``,
``rsp_ready``, ``rsp_status``, ``rsp_warp``, ``rsp_tag``, ``rsp_data``, each bus with bit 0 first.
The network group is ``net_in_valid``, ``net_in_flit``, ``net_in_credit``, ``net_out_valid``,
``net_out_flit``, ``net_out_credit`` in the same way. A core group is spread evenly over its slice's
78.6 um (about 0.47 um a pin) and the network group over the 60 um bay (about 0.45 um). The block's
LEF gives every pin's position.

The west edge carries 112 pins, alternating between M4 and M6. From south to north, between 2 and
29 um: ``ring_in_valid``, ``ring_in_data``, ``ring_rst_n``, ``ring_clk``, ``clk``,
``ring_out_valid`` and ``ring_out_data``. From 32.6 um up follow ``rst_n``, ``scan_en``,
``test_mode``, ``scan_in`` and ``scan_out``, about 3.2 um apart.

Clocks and resets
=================

The cluster must provide:

==============  ==================================================================================
Input           Requirement
==============  ==================================================================================
``clk``         937.5 MHz (1.0666 ns) in func and 100 MHz in scan_shift, jitter within 32 ps of
                setup and 8 ps of hold uncertainty
``ring_clk``    100 MHz, asynchronous to ``clk``
``rst_n``       active low, asserted and released at any time, held low for at least 100 ns
``ring_rst_n``  active low, asserted and released at any time, held low for at least 100 ns
``test_mode``   0 in func, 1 in scan_shift, constant within a mode
``scan_en``     0 in func, 1 in scan_shift
==============  ==================================================================================

Both resets are synchronized inside the block, and either may be applied alone. In scan_shift both
resets must be held at 1. The sensor's 20 MHz clock is generated inside the block and needs nothing
from the cluster.

Network partner
===============

The network router on the other side of ``net_in`` and ``net_out`` must follow these rules:

- It resets together with ``rst_n``, and its reset release lies within 16 ``clk`` cycles of the
  block's own release.
- Its credit count for sending into ``net_in`` starts at 0 in reset. It grants its own receive
  buffer (at most 15 flits) on ``net_out_credit`` 32 cycles after its release, one credit per cycle.
- Every cluster that pushes into this block keeps at most one remote push unanswered.

Power and bumps
===============

The block has two supplies. VDD (0.7 V nominal, signed off at 0.63 V) feeds the logic and the SRAMs,
and VDDA (0.7 V) feeds only the sensor, which draws 1.2 mA. VSS is common.

We assume that the die's bump map gives the following over the block, with the origin at its
south-west corner:

- VDD and VSS bumps on a 50 um grid at x = 25, 75, ..., 725 um and y = 25, 75, 125, 175 um,
  alternating between VDD and VSS along each row and column, 29 of each.
- Two VDDA bumps at the sensor, on the grid sites (375, 25) and (375, 75) um, whose pads both cover
  the VDDA strap along the sensor's east edge.
- Each bump feeds the M9 straps of its net under its pad footprint (taken as 20 x 20 um), at three
  points along each strap, not at one point.

``scripts/bump_sources.tcl`` writes these feed points from the top's power grid into
``signoff/bobolink_qu.bumps.toml``, which the sign-off reads, and fails if a bump has no strap of its
net under its pad. ``make bump-sources`` checks that the committed list matches the grid. The static
IR-drop figures of the block hold only for this map, and a different map must be checked again at both
levels.

Hand-off views
==============

``make handoff`` builds these views from a clean checkout into ``build/handoff/``:

=============  ===============================================================================
View           Content
=============  ===============================================================================
GDS            the block's layout, with the slices, SRAMs and the sensor's abstract merged
LEF            the block's abstract, with pins in the order above and the M1 to M9 blockages
Liberty        the block's timing models at SS (0.63 V, 100 C), TT and FF, each written with
               only its own corner loaded
netlist        the routed Verilog netlist of the top and of ``qu_slice``
SPEF           extracted parasitics of the top and of ``qu_slice``, one file each, since the
               kit has one set of extraction rules for every corner
SDC            the block's constraints for func and scan_shift
=============  ===============================================================================

The sensor's own views (abstract, timing models and stub) and the slice budgets with the flat timing
behind them are handed over with them. The sensor and SRAM figures rest on models and abstracts, and
are estimates:

- The sensor's abstract, its SS, TT and FF timing views and its stub are our own, and its current
  (1.2 mA) is assumed.
- The register file (``fakeregfile_128x64``) has a typical Liberty view only, so its delays carry
  twice the OCV derate and its hold time stands unchanged at FF. It ships no layout and stays an empty
  cell in the GDS. Its power (3 mW each) is assumed.
