First synthesis of both levels
==============================

The first synthesis of the complete RTL sets the slice size. The slice was synthesized with
``WAITERS`` at its planned 64, then twice more with the parameter overridden in a scratch
copy of the script, to see how the waiter table scales. The top was synthesized with
``qu_slice`` and ``thermal_droop_sensor`` as black boxes. Both runs used the slow-corner
libraries of all three threshold flavours and kept every register of the RTL.

Commands::

    make synth-slice synth-top

Cell counts
-----------

=============================  =========  =========  ===========  ===========
Run                            Cells      Registers  Area (um2)   SLVT share
=============================  =========  =========  ===========  ===========
``qu_slice``, WAITERS = 64     14,494     6,739      3,458.9      1.3%
``qu_slice``, WAITERS = 80     17,925     8,341      4,151.3
``qu_slice``, WAITERS = 96     21,262     9,941      4,837.4
``bobolink_qu``                65,332     16,486     9,438.9      2.2%
=============================  =========  =========  ===========  ===========

Cells include the two SRAM macros of the slice. Each waiter entry costs about 215 cells and
43 um2. The SLVT share is the SLVT cells over all standard cells of the netlist.

By the synthesis estimate of the layout, the slice at 64 entries meets the clock with 1 ps
to spare. The log lines are kept under ``tools/logs``.

Slice
-----

The slice comes out at 14,494 cells against the plan's 18,000. The waiter table scales
linearly, and ``WAITERS = 80`` gives 17,925 cells, the nearest to 18,000 in the accepted
range of 32 to 96. We would choose 80. The parameter is not changed here.

With 64 entries the netlist fills the planned 64.8 x 119.88 um outline at 52% once the
flops are swapped for scan flops (6,739 flops grow by 0.073 um2 each). At 80 entries the
same utilization needs about 64.8 x 141 um, so the outline grows by about 21 um in height.

The RTL kept changing while this was written. A later run on the same day gave 14,697 cells
and 6,740 registers at 64 entries.

Top
---

The top comes out at 65,332 cells, 3.6 times the plan's 18,000 and above the sign-off's size
ceiling of 54,000 (1.5 times the 36,000 of the limits). The inverters are about 16,000 of
them, one for each register, because the only ASAP7 flop with scan twins (DFFHQN) stores
the complement, and every register keeps the true value of the RTL. Each unit synthesized alone
with the same libraries and settings gives:

========================  =========  =========
Unit                      Cells      Registers
========================  =========  =========
``qu_sequencer``          32,761     7,283
``qu_core_port`` (each)   2,920      884
``qu_pop_crossbar``       2,525      700
``qu_ring_client``        2,114      693
``qu_notifier``           1,772      424
``qu_net_ingress``        921        284
``qu_push_crossbar``      664        0
========================  =========  =========

The sequencer alone is nearly twice the top's planned size. Its registers are mostly the
request FIFOs and replay slots of the eight ports and the ticket counters.

The top's estimate misses the clock by 56 ps, on the 32-bit pop counter of the ring client
(``u_ring_client.pop_count[0]`` to ``pop_count[31]``), an increment in the core domain.

Not checked
-----------

The counts are of synthesized netlists only. The top was not placed here.
