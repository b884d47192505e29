Scan shift and four-state checks, first runs
============================================

Two gate-level checks now run on the routed slice and on the top, in the simulator, from X,
with the kit's cell models and without delays. The kit models only its RVT cells, so the
LVT and SLVT cells run on copies of those models under their own names.

The scan shift check traces every chain in the netlist first. It follows each scan input
through buffers, inverters and the output gate to an SI pin, counts the scan flops, and takes
the chain's polarity from their outputs (each QN inverts). The slice enters the top's trace as
one stage per chain. The testbench then holds ``test_mode`` and ``scan_en`` high, clocks
``clk`` and ``ring_clk`` at 10 ns, and shifts a walking one and then alternating bits, each
longer than the longest chain. Every ``scan_out`` bit must equal its ``scan_in`` delayed by
the traced length, with the traced polarity, in every shift after the first bit arrives.

The four-state check drives every input to 0, holds ``rst_n`` and ``ring_rst_n`` low for 20
cycles with both clocks running, and runs 300 idle cycles after release. From the tenth cycle
of reset on, every valid, ready and credit output and ``scan_out`` must be 0 or 1. A data
output must be known whenever the valid of its group is 1.

Inputs: the slice's ``build/slice/9_route.v``, and a top netlist written from
``build/pd4/top/place.odb`` (the placed top, chains stitched and gated) with the routed slice
below it. RTL and flow at ``0dbe14b`` with uncommitted changes.

Commands::

    make scan-shift-slice four-state-slice scan-shift-top four-state-top checks-faults

Results
-------

===================  ======  ==========================================================  =======
Target               Result  Figures                                                     Time
===================  ======  ==========================================================  =======
scan-shift-slice     pass    2 chains of 4,171 flops, inverting, 12,549 shifts           4 s
scan-shift-top       pass    16 of 4,171, 5,340, 2 of 5,341 and 405 flops, 16,059 shifts  10 s
four-state-slice     fail    ``scan_out`` unknown in every cycle                         2 s
four-state-top       pass    54 outputs watched over 320 cycles, none unknown            4 s
checks-faults        pass    each of the three cases caught                              11 s
===================  ======  ==========================================================  =======

The top's trace::

    chain 15: 4171 flops, inverting, 134 inverters on the path, traced
    chain 16: 5340 flops, straight, 0 inverters on the path, traced
    chain 19: 405 flops, inverting, 0 inverters on the path, traced
    scan shift: 20 chains pass over 16059 shifts

The inverters inside the slice's chains were added by timing repair, 0, 2 or 4 between two
flops, so they leave the polarity alone, as the shift confirms.

The slice fails the four-state check::

    scan_out (control): unknown in 310 cycles, first at cycle 10 as xx
    not checked: read_data has no valid output

Each slice chain ends on a functional register without reset, and the slice drives
``scan_out`` straight from its QN. At the top, the AND2 with ``scan_en`` holds every
``scan_out`` at 0, so the chip's pins are clean. The slice's own outputs stay a miss until the
slice gates its scan outputs too, or the check is told that the top does. An earlier top
placement (``build/top/place.odb``), stitched before the output gates were added, failed the
same way on all 20 bits.

Faults
------

Each case of ``tests/cases`` writes a broken copy of the routed slice, and the check must fail
and name the fault:

- scan-swapped (the two ``scan_out`` nets traded): ``chain 0: ... broken: ends at scan_out[1]``,
  and both chains mismatch in the shift.
- scan-inverted (an inverter before the SI of chain 0's middle flop): the trace still passes,
  and the shift gives ``chain 0: length 4171, inverting, first known output at shift 4170 (0),
  8378 mismatches``.
- reset-lost (the register behind ``replay_valid`` feeds its own output back to D):
  ``replay_valid (control): unknown in 310 cycles``.

Not checked
-----------

- The top is not routed yet. The top targets take the newest routed top netlist once one
  exists, and the newest placed database until then.
- ``read_data`` of the slice has no valid output and is left out of the four-state check.
- No delays were simulated, so the shift says nothing of hold on the chains. That is left to
  timing in the scan_shift mode.
