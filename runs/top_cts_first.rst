First clock tree of the top
===========================

The top was taken from placement through its clock tree and into global routing, on the
slice of ``slice_hold_ten``. Global routing still overflows, so the top has no detailed
route, extraction, GDS or sign-off yet.

RTL: ``83f2d55`` with uncommitted RTL changes (the slice's reset bypass in test mode among
them), since committed.

Commands::

    make top-cts BUILD=build/pd4
    make top-global-route BUILD=build/pd4

Constraints
-----------

- The first stages of ``u_ring_client.u_core_reset_sync`` and ``u_ring_client.u_ring_reset_sync``
  sample a raw reset in the other domain. They get ``set_max_delay 1000 -ignore_clock_latency``
  and ``set_false_path -hold``. The timer still lists them under ``check_setup``, since a port
  with no input delay gives no clocked arrival, so the flow's check now passes an endpoint or
  input that a constrained path reaches, as sign-off does. Global placement of the top runs
  the check: ``constraints: check_setup clean``.
- The reset bound now ends at registers. ``ring_rst_n`` also gates ``ring_out_valid``
  combinationally, and the 1 ns bound with that output's 5 ns budget read -4,122 ps.
- The slices' ``scan_in`` paths are false in func and setup-false in the layout mode. Their
  views give ``scan_in`` a setup of 127.6 ps at SS whatever ``scan_en`` is, and with the tree
  balanced the far slice missed by 106 ps (``scan_in[14]`` to ``u_slice7``).

Clock tree
----------

The core clock runs from the west port through three feed buffers and a three-level trunk
of ``BUFx12f`` to a tap under each slice's clock pin. The slice pin stays on its tap. The top's
registers hang below a leaf buffer with a tree of its own, and clock gates sit on the tap
with trees of their own. Delay stages go ahead of each leaf root and each clock gate until
the top's registers near a tap arrive with that slice's registers, taken as the pin's
arrival plus the view's latency (291.7 ps at SS, the mean of the min and max clock tree
paths at 20 ps). A stage measured 33 to 36 ps. ``ring_clk`` and the sensor domain get their
own trees. The tree builder's own balancing against the slices' insertion delay had clocked
the top's registers 215 ps after the slices' registers.

Late arrivals at SS after the tree (``cts.log``, placement parasitics)::

    balance: top registers 762.8 to 813.6 ps, mean 785.5
    balance: slice registers 766.5 to 785.6 ps, mean 775.1
    balance: top mean minus slice mean 10.4 ps, spread over both 50.8 ps
    balance: 2281 port registers 763.3 to 801.0 ps, mean 781.6, widest 19.4 ps from it

By tap, the top's mean lies within -2.8 to +15.5 ps of its slice's registers. Setup after
the tree's repair is +20.0 ps and hold +10.2 ps at SS, with 62,684 cells.

Congestion
----------

Global routing at a fifth held back:

===================================  ==================
Floorplan and tree                   Overflowing edges
===================================  ==================
spine 45 um, bay 44 um, tree NDR     443
the same, no NDR on the tree         242
spine 55 um, bay 44 um               36
spine 55 um, bay 50 um (this run)    32
spine 60 um, bay 50 um               98
===================================  ==================

A taller spine (55 um) and a wider bay (50 um) give the crossbars room, for a die of
688.61 x 180.36 um (aspect 3.82). The rest lies in the lanes beside the keep-out, at slice 3's
corner, where wires climb to the bay above the sensor. Removing the bay's rows, soft
blockages of 30% and 40% around the keep-out, a lower density and a tighter routability aim
all made it worse (80 to 21,133 edges). At a tenth held back 12 edges remain, with 3% of the
die over what detailed routing can fill.

Not checked
-----------

No detailed route, extraction, final timing, GDS or sign-off of the top. The trunk's
balance was measured with placement parasitics at SS only. Hold at FF after repair is
unmeasured.
