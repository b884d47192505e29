================
Bobolink-QU plan
================

Bobolink-QU is the hardware queue unit of one GPU processing cluster, built on ASAP7 at 937.5 MHz. It
holds 32 ring queues of 64 slots of 64 bits, and lets warps on the cluster's eight cores push and pop
them at one push and one pop per cycle across the unit. What is seen at its ports and registers is
given in the Bobolink-QU interface. This note is the design and its floorplan.

Design
======

The design has two levels. The top, ``bobolink_qu``, holds the shared logic along a spine on the
south edge. The slice, ``qu_slice``, is hardened once and placed eight times (``u_slice0`` to
``u_slice7``) in a row above the spine. The thermal and droop sensor, ``thermal_droop_sensor``
(``u_sensor``), is a black box for which we write the abstract, timing model and stub.

Queues and slots
----------------

Slot ``s`` of queue ``q`` lives in slice ``s mod 8``, at row ``q*8 + s/8`` of that slice's 256 rows.
Row bit 7 selects one of the slice's two SRAMs and bits 6 to 0 address it. Consecutive pushes to one
queue therefore land in consecutive slices. Head and tail pointers are 7 bits (6 bits of slot and a
wrap bit), so equal pointers mean empty and a difference of 64 means full.

Slice ``k`` has two roles. It stores every eighth slot of every queue, and its waiter table parks the
requests of core ``k``, whose pins lie directly below it.

Constants
---------

=====================  =====  ===================================================
Name                   Value  Meaning
=====================  =====  ===================================================
``CORES``              8      cores, ports, slices and waiter tables
``QUEUES``             32     queues
``SLOTS``              64     slots per queue
``ROWS``               256    rows per slice
``WAITERS``            80     waiter entries per slice (32 to 96 accepted)
``TICKET_W``           10     ticket width
``RSP_DEPTH``          8      response buffer entries (and credits) per port
``REQ_DEPTH``          4      request FIFO entries (and credits) per port
``NET_IN_DEPTH``       4      ``net_in`` receive buffer, in flits
``NET_GRANT_DELAY``    32     cycles from reset release to the first credit grant
``SCAN_CHAINS``        20     top-level scan chains
``SLICE_SCAN_CHAINS``  2      scan chains per slice
``CLUSTERS``           18     clusters on the die
=====================  =====  ===================================================

A ticket is taken modulo 1024. At most 8 x 80 = 640 requests can wait on one queue and direction (768
at the largest accepted ``WAITERS``), so tickets never alias. ``WAITERS`` was set from the first
synthesis (see `Slice area`_).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Unit
     - Level
     - Function
   * - ``qu_core_port`` (8)
     - top
     - Takes core ``k``'s requests into its link register, marks PUSH and POP as allowed to park,
       merges replays from slice ``k``'s waiter table, writes parked requests into it, and holds the
       response buffer.
   * - ``qu_sequencer``
     - top
     - Request FIFOs, replay slots and response credits of the eight ports, the push and pop
       arbiters, the one-cycle pointer and ticket loop, and the wake engine.
   * - ``qu_push_crossbar``
     - top
     - Carries the SRAM write and read commands from the centre to the target slice.
   * - ``qu_pop_crossbar``
     - top
     - Carries the read word from its slice to the centre, merges it with the decision, and carries
       every result to its port.
   * - ``qu_notifier``
     - top
     - Broadcasts wakes to the eight waiter tables, merges full and empty events, keeps the answer
       store, and drives ``net_out``.
   * - ``qu_net_ingress``
     - top
     - Receives remote pushes and offers them to the push arbiter as a ninth requester.
   * - ``qu_ring_client``
     - top
     - Register ring node, ring-domain registers, and the crossings to the core and sensor domains.
   * - ``qu_sensor_if``
     - top
     - Sensor-clock logic beside the sensor.
   * - ``qu_slot_store``
     - slice
     - Two ``fakeregfile_128x64`` macros behind ``qu_sram_128x64``, with registered commands and read
       data.
   * - ``qu_waiter_table``
     - slice
     - ``WAITERS`` parked requests of core ``k`` with their data and tickets, written through clock
       gates, woken by ticket, and presented for replay round robin.

The wrappers ``qu_sync``, ``qu_reset_sync``, ``qu_clock_gate`` and ``qu_clock_mux`` hold every
synchronizer, clock gate and clock mux.

Pipeline
========

Counted in core-clock cycles from the cycle in which a request is accepted (cycle 0):

=====  ==============  ==========================================================================
Cycle  Where           What
=====  ==============  ==========================================================================
0      port            request captured in the port's link register at the end of the cycle
1      port to centre  link register drives the centre, captured in the request FIFO or replay slot
2      centre          candidate pick per port (replay slot first), push and pop arbitration,
                       response-credit check, grants registered
3      centre          sequencer loop, SRAM command and decision registered
4      push crossbar   command carried to the slice, captured in the slice input register
5      slice           SRAM samples address, and data for a write
6      slice           SRAM data out, registered at the slice output
7      pop crossbar    slice to centre result register, merged with the delayed decision
8      pop crossbar    centre to port, captured in the port
9      port            ``rsp_valid`` from the response buffer's output register
=====  ==============  ==========================================================================

Push data travels with its request from cycle 1, so a write takes the same stages as a read command.
A pop decided in the cycle after a push of the same slot reads it at the end of cycle 5, one cycle
after the write. A read and a write of one slot never meet in one cycle, because the slot under the
head is never the slot under the tail of a queue that is neither empty nor full.

Every decision (OK, FULL, EMPTY, RETRY, PARK, BOUNCE) reaches its port in cycle 8 like pop data. Two
result lanes (push and pop) leave the centre, and a port is granted at most one request per cycle, so
a port receives at most one result per cycle, in grant order.

Sequencer loop
==============

For each queue the sequencer keeps ``head`` and ``tail`` in flops. For each queue and direction it
keeps three ticket counters:

- ``next``, the ticket given to the next request that parks,
- ``wake``, the next ticket to wake,
- ``serve``, the next woken ticket to serve.

From these, ``unwoken = next - wake``, ``woken = wake - serve`` and ``outstanding = next - serve``. A
direction is held back while ``outstanding`` is not 0. In cycle 3 the push and the pop grant each read
their queue's pointers and counters, decide the outcome, and write back, all from the state at the
start of the cycle. The loop (pointer mux, increment, full or empty compare, ticket compare,
write-back) stays in one cycle, so that reservations on one queue follow on consecutive cycles.
Arbitration is done in cycle 2 to keep it out of the loop. The outcomes are those of the Bobolink-QU
interface, Queue state. A replay whose ticket is not ``serve`` is bounced with no state change.

The wake engine works from the registered state every cycle. A pop wake is needed on queue ``q``
when ``unwoken(pop)`` is not 0 and the entry count exceeds ``woken(pop)``, and a push wake when
``unwoken(push)`` is not 0 and the free slots exceed ``woken(push)``. The engine keeps each queue's
entries (or free slots) not promised to woken requests as a registered count, so the test is a
compare with 0. A round-robin picker issues one pop wake and one push wake per cycle at most, with
ticket ``wake``, and increments ``wake``. No action of the loop lowers entries minus woken pops or free
slots minus woken pushes, so a wake never promises an entry that a later decision takes.

The notifier delivers a wake registered at the end of cycle W to the slices' wake registers at the
end of W+5. A park decided at the end of cycle 3 is written into its entry at the end of cycle 9. The
earliest wake of that request is registered at the end of cycle 4 and compared in cycle 10, one cycle
after the entry is written. The table also compares a wake, a cycle late, with an entry written in the
cycle of the wake, although the design's rules never need it. The wake compare looks only at parked
entries not yet woken.

Flow control at the centre
==========================

- Request credits. A port starts with ``REQ_DEPTH`` credits and sends a new request only with one.
  The centre pulses ``req_credit`` when the FIFO head is granted. The credit taken in cycle 0 comes
  back in cycle 4, so 4 credits carry one request per cycle from one port.
- Replay slot. One per port at the centre. The port sends a replay only when its slot is free, and
  the centre pulses ``replay_credit`` when the replay is granted, bounced or not. ``req_ready`` is 0
  in the cycle a replay is sent.
- Response credits. The centre holds ``RSP_DEPTH`` credits per port and grants any request of the
  port only with one, taking it at the grant. The port returns it (``rsp_credit``) when the response
  leaves or a PARK or BOUNCE result arrives. The pop return therefore never stalls. A credit taken at
  a grant in cycle 2 is back for the grant in cycle 11, so one port is granted at most 8 requests in
  9 cycles, and the full rate needs at least two cores in each direction.
- Parking room. The port keeps the room left (``WAITERS`` less occupied entries and reservations,
  that is in-flight PUSH and POP marked ``may_park``) in one register. A new PUSH or POP is marked
  only while it is not 0. The mark returns with the result and releases the reservation, and a PARK
  turns it into an occupied entry. A served replay frees its entry when its result reaches the port,
  not at the grant, because only the result tells a served replay from a bounced one, and a bounced
  entry goes back to the woken pool. Acceptance never waits on room, so throughput does not depend on
  ``WAITERS``.

Network links and events
========================

The ingress holds ``NET_IN_DEPTH`` flits and offers one remote push at a time to the push arbiter. A
remote push is decided like a local PUSH that may not park, and its answer goes to the notifier's
answer store, one pending bit and one outcome bit per source cluster. The notifier keeps one pending
event bit per queue, set on every change of the registered full or empty state, and sends answers
and events round robin whenever it holds a ``net_out`` credit. The flit formats and the credit start
after reset are given in the Bobolink-QU interface, Network links.

Clocks, resets and crossings
============================

==============  ======================  ===========  ======================
Clock           Source                  Period       Domain
==============  ======================  ===========  ======================
``clk``         west-edge port          1.0666 ns    top and slices
``ring_clk``    west-edge port          10 ns        ring client, ring side
``sensor_clk``  ``u_sensor/clk_out``    50 ns        ``qu_sensor_if``
==============  ======================  ===========  ======================

``rst_n`` passes through ``u_core_reset`` (``qu_reset_sync`` on ``clk``), which asserts at once and
releases after two edges. Its output is the synchronous reset of every core-domain flop, and the
slices receive it as their ``rst_n``. ``ring_rst_n`` passes through ``u_ring_reset`` on ``ring_clk``
and ``u_sensor_reset`` on the sensor clock. Only the reset synchronizers use asynchronous-reset flops,
because no ASAP7 scan flop has an asynchronous reset.

Each crossing uses ``qu_sync`` (two flops) on a toggle, with the data held in the source until the
toggle has been seen:

==========================  ==========================  ========================================
Crossing                    From and to                 Held data
==========================  ==========================  ========================================
register request            ``ring_clk`` to ``clk``     address, write bit, write data
register acknowledge        ``clk`` to ``ring_clk``     read data
sensor reading              sensor to ``ring_clk``      code
sensor configuration        ``ring_clk`` to sensor      ``cfg_enable``, ``cfg_mode``, ``cfg_trim``
configuration acknowledge   sensor to ``ring_clk``      none
``rst_n``                   to ``ring_clk``             none (STATUS[0], ERROR answers)
``ring_rst_n``              to ``clk``                  none (core-side handshake reset)
==========================  ==========================  ========================================

A reset from the other domain reaches a handshake's flops only through the receiving domain's own
``qu_reset_sync`` with ``SYNC_ASSERT`` set, which synchronizes assertion as well as release. Without
it, an asynchronous assertion inside one flop's setup window can reset one of the two toggle flops
and not the other, and the XOR would show a request that was never sent. The source keeps its toggle
unchanged until the back-synchronized "receiver in reset" is seen, and starts no transfer until the
receiver is out of reset. Sensor readings are 50 ns apart and the ring side sees a toggle within
30 ns, so no acknowledge is needed on that crossing.

In ``test_mode``, ``qu_clock_mux`` clocks the sensor-domain flops from ``ring_clk``, and the reset
synchronizers pass their input through. The clock mux is built from kit cells in its wrapper, so that
case analysis on ``test_mode`` leaves exactly one clock on the sensor-domain flops.

Floorplan and clocking
======================

=============  =====================================================================================
Item           Plan
=============  =====================================================================================
Outline        733.10 x 183.60 um (3.99 to 1)
Spine          full width along the south edge, 65 um tall: core ports, crossbars, their registers
Slices         one row of eight above the spine, R0, slice ``k`` above core ``k``'s pins,
               78.624 x 117.45 um
Channels       6 um between slices (5.9 to 6.05 um on the placement grid), except the sensor bay
Sensor bay     60 um wide between slices 3 and 4, with 10 um lanes beside the keep-out
Sensor         centre at (366.5, 75.0) um, 16.8 um from the block's centre, keep-out crossing the
               spine's north edge
Centre         sequencer, notifier and ingress in the spine beside and below the sensor, and above
               it in the bay, network pins below it
Ring client    west end of the spine, beside the ring pins, with its sensor side in the bay
=============  =====================================================================================

Each slice places one SRAM flush with its west edge (mirrored) and one flush with its east edge, both
near its south edge with their pins facing the logic between them. The waiter table fills the north
part. Slice pins sit on the south edge on M5, facing the spine. Slices route to M6 and the top
to M7.

The crossbars run east-west in the spine on M4 and M6. M7 is vertical, so over the sensor only M6
carries them, with M4 in the 55 um below the keep-out, and M7 serves the north-south hops to the
centre above the sensor. The lanes beside the keep-out hold no rows, so that M3 and M5 there carry
only the wires between the spine and the bay above the sensor. The keep-out is the sensor's body plus its 5 um halo, 40 x 40 um, with no
cell and no M1 to M5 wire.

The core clock enters on the west edge and runs along the spine in a balanced trunk of seven
BUFx12f stages to a tap below each slice. Every tap drives the same loads: its slice's clock pin, a
leaf root over the top's registers near it and, where it has any, a gate root over the clock gates
near it. Each slice is tapped earlier than the top's leaves by the clock latency in the slice's own
timing view (about 320 ps at SS), so that slice and top registers are balanced. Every branch of the
top aims at the slices' mean register arrival, the gates of one root share the delay they all need
ahead of it, and whole BUFx4 stages with up to two BUFx3 stages trim each branch. The stages estimate
wires from the kit's extraction rules, so the balance holds once extracted: the top's ``clk``
registers lie within 28 ps at SS and their port registers within 12 ps of the mean (run record
``signoff_release``). The flat timing run checks the balance across both levels.

Power
=====

Slices have M1 and M2 rails with M5 and M6 straps, and their supply pins on M6. The top adds M7 to M9.
M8 and M9 carry only power, and the top joins each slice's M6 pins through M7. The bump map assumed
for the block is given in the Bobolink-QU integration notes. Each bump feeds the M9 straps over its
pad's footprint, not at one point.

VDDA is a separate grid from its two bumps to the sensor's pins. Each SRAM is taken as drawing 3 mW
and the sensor 1.2 mA at 0.7 V (0.84 mW).

At the top, VSS drops about twice as much as VDD (run record ``top_hold_surplus``, ``a5edd67``).
Both worst points are on the same clock buffer in the spine below the sensor (351.7, 4.3 um). The
cause is the bump map, not the grid. The two nets have the same straps and via stacks there, and
each loses the same two M9 straps over the sensor's keep-out. The VDDA bump at (375, 25) um takes
the bottom row's VSS site at the middle of the spine, so the nearest VSS bumps on that row are at
275 and 475 um. VDD keeps its bumps at 325 and 425 um, which carry about 4 mA each, more than any
other VDD bump. The VDD site taken by the other VDDA bump, (375, 75) um, is over the keep-out, where
VDD carries little current. The bottom VDDA bump itself carries 6 uA of the sensor's 1.2 mA.

We checked this by running the ir check on the same layout with (375, 25) um given back to VSS and
VDDA fed at (375, 75) um alone (``signoff run signoff/bobolink_qu.toml --only ir`` at ``d242e93``,
with the feed points written by the bump script for that map):

=======  ==================  ======================
Net      assumed bump map    VSS bump at (375, 25)
=======  ==================  ======================
VDD      0.75% (4.72 mV)     0.75% (4.72 mV)
VSS      1.38% (8.69 mV)     0.81% (5.11 mV)
VDDA     0.12% (0.73 mV)     0.12% (0.73 mV)
=======  ==================  ======================

VSS has fewer feed points than VDD for the same 29 bumps (108 against 138). A 20 um pad covers one
or two straps of a net at the 12.24 um M9 pitch, depending on where it falls in the pattern. The
VSS M9 straps also end at y = 172.6 um, below the top row's bump centres, because VSS has one M8
strap fewer than VDD. These bumps lie over the slices, away from the spine's load, and the table
shows that they do not set the top's VSS drop while the slices draw nothing.

Once the top's configuration names the slices' own sign-off runs, each slice draws its run's
18.8 mW, and the worst points move over the slices: 1.50% on VDD at ``u_slice3`` and 1.87% on VSS at
``u_slice6`` (run record ``closure_rework``). Near that point VSS has bumps that cover a single strap
and single feed points on the top row, which we take as the cause of the difference, though no run
has isolated it. VSS keeps 0.13 points of the 2.0% that the top may take.

Scan
====

Every flop except those of the reset synchronizers is a scan flop, stitched by location after the
first global placement. Once the clock tree is built, each chain on one clock keeps its flops but
takes them in the order of a walk of the tree, so that neighbours share most of their clock path and
shift needs few hold buffers. Clock gates take ``scan_en`` as their test enable.

=========  =============================================  =============
Chains     Flops                                          Clock
=========  =============================================  =============
0 to 15    slice ``k``: chains 2k and 2k+1                ``clk``
16 to 18   top core-domain flops                          ``clk``
19         ring-domain flops and sensor-domain flops      ``ring_clk``
=========  =============================================  =============

A slice's 8,342 flops give two chains of 4,171, which shift in 42 us at 10 ns.

Sizes and margins
=================

Slice area
----------

A waiter entry holds about 98 bits: valid and woken (2), direction (1), queue (5), warp (6), tag (8),
data (64) and ticket (10). The slice's other registers (command inputs, read data, park input, wakes,
replay output, take and done) add about 500. The first synthesis, at the planned 64 entries, gave
fewer cells than the 18,000 estimated, and the waiter table scales linearly at about 215 cells and
43 um2 an entry:

=============  =======  =========  ==========
``WAITERS``    Cells    Flops      Area (um2)
=============  =======  =========  ==========
64             14,494   6,739      3,458.9
80             17,925   8,341      4,151.3
96             21,262   9,941      4,837.4
=============  =======  =========  ==========

Cells include the two SRAMs. We set ``WAITERS`` to 80, the setting nearest 18,000 cells. The outline
is derived from the synthesized netlist at 80 entries:

=====================================  ===========
Item                                   Value
=====================================  ===========
cells, SRAMs included                  18,230
flops                                  8,342
area after synthesis                   4,177.1 um2
of which the two SRAMs                 550.4 um2
scan swap, 8,342 x 0.0729 um2          +608.1 um2
area with scan flops                   4,785.2 um2
at 52% utilization                     9,202 um2
=====================================  ===========

Each ``DFFHQNx*`` becomes the ``SDFHx*`` of the same drive, five sites (0.27 um) wider. The outline
is 78.624 x 117.45 um (9,234 um2, 51.8%). The width is 182 steps of 0.432 um, a whole number of sites
and of the M3 and M5 track steps at which the top places the slices, and the height is 435 rows. The
shape keeps the die four times as wide as tall with the spine that routing needs (see `Die`_). It
leaves 61.9 um of logic between the two SRAMs (8.36 um each), and the height holds the SRAMs near the
south edge with the waiter table above them.

Die
---

================================  ===========================================================
Dimension                         Derivation
================================  ===========================================================
width, 733.10 um                  8 x 78.624 + 6 x 6 (channels) + 60 (bay) + 2 x 4 = 733.0,
                                  on the 0.432 um step
height, 183.60 um                 65.07 (spine, 241 rows) + 117.45 (slices) + 1.08 (core
                                  margin)
================================  ===========================================================

For a spine of height ``S`` and slices of width ``w`` and area 9,229 um2, the die is
``8w + 104`` wide and ``S + 9,229/w + 1.35`` tall. Four to one at ``S = 65`` gives ``w = 78.8`` um,
which we rounded down to the 0.432 um step.

The spine was planned at 30 um. The first placed top (trial netlist of 65,332 cells, slices as
stand-in abstracts of the planned size) overflowed global routing by far, because signals cross the
block east-west only in the spine, on M2, M4 and M6. Same netlist and settings, spine height varied:

==========  ==========  =============  ========  =============
Spine (um)  Die (um)    Sensor y (um)  Overflow  Die over 100%
==========  ==========  =============  ========  =============
30          606 x 151   43             278,102   26%
40          606 x 161   45             31,211    5%
45          606 x 166   50             15,892    2%
==========  ==========  =============  ========  =============

Overflow counts gcell edges over capacity. We first took 45 um, then 55 um for the clock trunk and
repairs. With the routed slices, the top's global route after the clock tree still left 108 edges
over capacity at 55 um, most of them at the mouths of the 5 um lanes beside the keep-out and the rest
along the spine's top rows. About 1,500 nets cross the middle of the block, against some 1,600
tracks of M4 and M6 in a 55 um spine. The spine is now 65 um, the slices are wider and lower to keep
the die near four to one, the bay is 60 um with 10 um lanes, and the slices' pins are spread over
their whole range. The run record ``top_route_first`` has the steps and their figures.

The sensor's body spans x = 351.5 to 381.5 um and y = 60 to 90 um, and its keep-out y = 55 to 95 um,
so the keep-out crosses the spine's north edge at 65.07 um and leaves M4 55 um beneath it. Its centre
is 16.8 um from the block's centre at (366.6, 91.8), within the 40 um that the die's thermal plan
allows.

Top area
--------

The top synthesizes to 46,476 cells with 16,433 flops (8,691 um2), 2.6 times the 18,000 estimated
and above the limits' 36,000, but under the 54,000 that the sign-off's size check allows. The flops
alone nearly reach the estimate, as the plan's own count of about 15,000 foresaw. Counted in the
synthesized netlist:

====================================================  ============  ============
Top registers                                         Planned       Synthesized
====================================================  ============  ============
response buffers, 8 x 8 x 80                          5,120         5,120
request FIFOs, 8 x 351                                2,752         2,808
pointers, tickets, wake counts (448 + 1,920 + 448)    2,368         2,816
port link, park and result registers                  1,600         1,936
decision and command stages, credits, cycles 2 to 7   1,500         1,507
replay slots                                          800           808
notifier, ingress, ring client, sensor side           900           1,438
total                                                 about 15,000  16,433
====================================================  ============  ============

The response buffers, request FIFOs and pointer and ticket tables hold 10,744 of the flops. The first
synthesis gave 65,332 cells, about 16,000 of them inverters, one a register, because the only ASAP7
flop with scan twins (``DFFHQN``) stores the complement. The RTL before its storage was reworked gave
66,241. These changes took the top to 46,476 cells (9,000 inverters) with every port-visible cycle
unchanged:

- request FIFOs, replay slots and response buffers as clock-gated circular stores, written in place,
  so that no stored bit needs a hold multiplexer,
- the parking room as one registered count,
- the ring counters as 16-bit halves with a registered carry,
- the sensor clock mux built from kit cells.

The top's cells fill about a quarter of the spine's rows, placed at a density of 0.45. Global
route's timing repair and hold buffers then bring the top to about 90,000 cells (run record
``top_route_first``).

Pins
----

The south edge carries 8 x 169 + 132 = 1,484 pins, alternating between M3 and M5. Each core's 169 pins
are spread evenly beneath its slice, 78.6 um at about 0.47 um. The network's 132 pins are spread over
the 60 um bay at about 0.45 um. The west edge carries 112 pins, alternating between M4 and M6. The
ring and clock pins (69) sit in the spine from 2 to 29 um at about 0.39 um, and the 43 reset, scan and
test pins above them from 31 to 179.6 um at about 3.5 um.

A slice has 393 signal pins on its south edge, all on M5, between x = 10.5 and 65.6 um and thus
between its SRAMs. They are placed after the power grid, so that no pin lands beside a strap (71
slots are left out), and at least two M5 tracks apart, which spreads each group over its range. The
top's router found no access to the shorter M3 pins of the first slices. The slice's VDD and VSS pins are on M6.

Clock budget
------------

At SS, 0.63 V and 100 C, a register-to-register path in ``clk`` has:

==================================  =========
Item                                ps
==================================  =========
period                              1,066.6
setup uncertainty                   -32
clock to output (SDFHx1)            about -95
setup (SDFHx1)                      about -40
left for logic and wire             about 900
after 5% OCV on the data path       about 857
==================================  =========

Hold has 8 ps of uncertainty, with the same 5% OCV, and is also checked at FF. Core ports keep
1,066.6 - 430 - 32 - 40 = 565 ps from pin to flop and 510 ps from flop to pin, and the network ports
415 and 360 ps. The ring ports have 5 ns of 10 ns.

Slice port budgets
------------------

Every slice input is captured by a flop with at most a few gates before it, and every output comes
straight from a flop. Against the slice's mean clock arrival:

===============================  ===================  ===============================
Ports                            Budget               Slice keeps
===============================  ===================  ===============================
``park_*`` inputs                0.55 ns (52%)        445 ps to the flop after setup
every other data input           0.693 ns (65%)       302 ps to the flop after setup
every output                     0.693 ns (65%)       247 ps of wire after clock to Q
``scan_en``, ``test_mode``       4 ns in scan_shift
===============================  ===================  ===============================

The park inputs get less because each park bit loads the clock-gated storage of every waiter entry,
and the port's park registers sit directly beneath the slice, so the wire outside is short. At
0.693 ns the waiter table's clock-gate enables missed by 85.7 ps after the slice's clock tree, and at
0.55 ns they meet with 57.3 ps (SS). Elsewhere the top keeps 65% of the cycle for the wire between the
centre or a port and the slice, about 600 ps after clock to output, for at most 300 um. One slice
netlist must close in all eight placements.

Flat timing
-----------

``make flat-timing`` times the routed top with all eight slice netlists, each copy on the slice's
own extracted parasitics under its instance path, in each mode at SS and FF. Worst slack of the
paths through each copy's pins, routed top of release 1.0 (``signoff_release``):

=========  ==============  =============  ==============  =============
Slice      func SS setup   func FF hold   shift SS hold   shift FF hold
=========  ==============  =============  ==============  =============
0          +39.7 ps        +82.7 ps       +90.5 ps        +24.5 ps
1          +75.5 ps        +67.3 ps       +135.5 ps       +67.3 ps
2          +159.5 ps       +60.4 ps       +141.4 ps       +60.4 ps
3          +299.9 ps       +44.2 ps       +79.1 ps        +44.2 ps
4          +185.9 ps       +28.1 ps       +51.3 ps        +28.1 ps
5          +137.9 ps       +25.9 ps       +47.6 ps        +25.9 ps
6          +148.6 ps       +48.9 ps       +104.2 ps       +48.9 ps
7          +115.8 ps       +38.3 ps       +84.1 ps        +38.3 ps
=========  ==============  =============  ==============  =============

The whole design's worst setup is +33.0 ps (func, SS) and its worst hold +7.0 ps (func, FF). The one
slice netlist closes in all eight placements with at least 39 ps of setup and 24 ps of hold at its
boundary. In func the shift
paths into SI pins are left out, since ``scan_en`` holds every scan flop on D. The run reads the
top's netlist with its SPEF, whose two renamed scan nets (``scan_out[2]``, ``scan_out[3]``) the
SPEF still calls by the ports' names.

The port budgets count from the register nearest the mean clock arrival of the top's registers,
which the SDC picks as it is read. Flat timing, the sign-off and the top's flow agree only when
the SDC is read after the parasitics, and when the slices' registers arrive with the top's, which
the clock balance sets from the slice view's max clock-tree path (run record ``top_balance_eco``).
The repairs before routing gave the inputs more hold buffers than the extracted top needs at FF,
and these set the top's worst setup (+20.5 ps on ``net_in_flit``). The hold ECO now takes off those
in the buffer chains behind each input while 25 ps of hold remain, which lifted the sign-off's setup
to +32.3 ps (run record ``top_hold_surplus``). Since the rework of the clock tree and hold margins
(run record ``closure_rework``) the top's worst setup at sign-off is +52.5 ps, on ``net_out_credit``.

Pop latency
-----------

The pipeline above gives 9 cycles from acceptance to ``rsp_valid``, and the testbench measures 9
(run ``latency``), against the specification's limit of 12. The 3 spare cycles are for transport
stages that placement may call for, most likely one in each crossbar beside the sensor. The placed
top needs none so far. Each added stage lengthens the response-credit loop by one cycle, and a stage
added to the result path must be added to the wake broadcast as well (see `Protocol models`_).

IR drop
-------

=======================  =========  =======  ===========
Net and level            Share      At       Drop
=======================  =========  =======  ===========
VDD inside a slice       0.5%       0.63 V   3.2 mV
VDD at the top           2.0%       0.63 V   12.6 mV
VDDA                     2.5%       0.7 V    17.5 mV
=======================  =========  =======  ===========

The drops of the two levels add, so their sum is the limit of 2.5%. Each SRAM draws about 4.8 mA
(3 mW at 0.63 V), so a slice's two SRAMs draw 9.5 mA and the 16 draw 76 mA. VDDA carries 1.2 mA from
its bumps. These currents are assumed, not measured. The sign-off measured 0.27% on VDD and VSS
inside the slice (run record ``top_balance_eco``), within its 0.5% share, once the SRAM grid had
M5 straps at 1.08 um (it was 0.79% with the core's straps at 5.4 um), and 0.75% on VDD, 1.38% on VSS and 0.12%
on VDDA at the top (``top_hold_surplus``), within 2.0%.

Protocol models
===============

Two Murphi models in ``model/`` check the parking protocol and the sequencer pipeline. ``make model``
runs both with the design's rules (wake on state, replays served in ticket order with BOUNCE, a
response credit for every grant, push data sent with the request). Both are built with rumur
2025.02.02 and a C compiler, and run on 4 threads.

- ``messages.m`` is the protocol between two core ports, the sequencer, two slices and their waiter
  tables. The sequencer decides one request at a time. Each port has one ordered channel from the
  centre for its results and wakes, and each slice one for its commands. Every other order is free.
- ``pipeline.m`` is the same system cycle by cycle, one rule a clock edge, every stage computed from
  the state at the start of the cycle. It holds the pointers and ticket counts, the wake engine, the
  arbitration with its credit check, the sequencer loop with push and pop decided in parallel, the
  SRAM edges, and the result, park, wake and replay paths with their delays.

Both models have 2 cores, one queue of two slots (slot ``s`` in slice ``s``), 2 warps a core (one
pushes, one pops), 1 waiter entry a core, 1 response-buffer entry and 2 request-FIFO entries a port,
tickets modulo 3, and the pushing core's number as push data. One waiter entry a core is enough for
two pops, or two pushes, to be parked on one queue at once.

They check, in every reachable state or at the event:

- no entry lost or duplicated, and no push over a live slot,
- FIFO order and data: every pop returns the head its reference queue held at the decision, and no
  slot is read before it is written (in ``pipeline.m``, no read and write of one row at one edge),
- no lost wake-up: in a quiet state no request is parked while its queue could serve it, and in
  ``pipeline.m`` every wake matches exactly one waiter entry,
- ticket order: a replay is served only with the serve ticket, and a new request never completes past
  a parked or woken one of its queue and direction,
- a woken request always finds its slot or entry and never parks twice,
- unique tickets among unserved parked and woken requests, and no table over its size,
- every result is expected by its port (no response without room, PARK only for a marked request,
  BOUNCE only for a replay, no wake of an entry already woken),
- no deadlock, and in ``messages.m`` also liveness: from every state a state without parked or woken
  requests can be reached.

Cover points show that the runs reach the collisions they are meant to check, for example a pop
parking beside a granted push (1,440 hits in ``pipeline.m``) and a woken replay waiting for a response
credit (210,744).

=========  ==========  ============  =====  ==========================================
Model      States      Rules fired   Time   Result
=========  ==========  ============  =====  ==========================================
messages   7,115,004   23,798,088    159 s  no error (78 s search, the rest liveness)
pipeline   2,049,876   5,123,484     71 s   no error
=========  ==========  ============  =====  ==========================================

``make model`` takes 3 min 58 s with compiling. No rule of the design had to change. ``make
model-plan`` puts back each of the plan's earlier rules, one variant at a time, and passes only if
every variant fails with its expected error (106 s, each verifier under 1 s):

================  ============================================  ======  ===============================
Variant           Rule put back                                 States  Error found
================  ============================================  ======  ===============================
messages-wake     wake on each grant only                       92,709  no lost wake-up
messages-order    replay granted whatever its ticket            68,346  served out of ticket order
messages-credit   response credit for pops only                 2,762   response buffer overflow
pipeline-wake     wake on each grant only, same-cycle wake      16,081  no lost wake-up
pipeline-order    replay granted whatever its ticket            19,826  served out of ticket order
pipeline-credit   response credit for pops only                 111     response buffer overflow
pipeline-write    push data fetched after the grant             1,559   pop reads before the push wrote
pipeline-latency  wake path 4 cycles, 2 shorter than the park   109     wake finds no waiter entry
================  ============================================  ======  ===============================

The first seven are the design review's R1, S1, S2 and S3. With four threads the first error, the
states counted before it and the trace can differ from run to run.

What the models settled:

- A waiter entry is freed when the result of its served replay reaches the port (cycle 8), and
  counts against the room until then.
- A response credit returns when the response leaves or a PARK or BOUNCE result arrives, and this is
  safe with the credit taken at every grant.
- A served replay keeps its ticket until its result arrives, and a newer request may meanwhile get
  the same ticket. This is harmless only because a wake is compared with parked entries not yet
  woken, so the table's compare is limited to those.
- Push and pop decided in one cycle both see the start-of-cycle state, and a pop that parks beside a
  granted push is woken a cycle later by the wake engine (the mirror holds for pushes).
- The wake path has exactly one cycle of margin over the park path. With the wake delay cut from 6
  to 5 cycles the design still passes (1,824,516 states), and with 4 it fails. Any transport stage
  added to the result path (cycles 4 to 8) must be added to the wake broadcast too.
- Arbitration is a free choice among eligible ports, which covers round robin and every other order.
  A core cannot issue in a cycle in which its port sends a replay.

What they leave out:

- One queue only, so the wake engine's round robin over 32 queues and any interaction between queues
  are not checked.
- One waiter entry a core, so the choice among several woken entries of one table is not exercised,
  and the replay slot never limits a port.
- Remote pushes, event and answer flits, the ring client and the sensor.
- Two pushes of one core carry the same value, so a swap of two entries of one core would not be seen.
- ``pipeline.m`` has no try operations (with them the run did not finish in five minutes) and no
  liveness check (too slow). It merges cycles 0 and 1 and shortens the replay path to two cycles,
  neither of which takes part in any property. A credit is seen by the arbiter a cycle after its
  return.

One case was found by reasoning, not by a model. With several queues, if each table always presented
its lowest woken entry, two ports could each present only a replay that must bounce, while each holds
the other's next ticket behind it, for ever. The waiter table therefore presents its woken entries
round robin, so a bounced entry waits behind the others. A model with two queues and two entries a
core would check it, but does not fit in five minutes as the models stand.

Layout status
=============

Measured by the sign-off with 5% OCV and 32 ps of setup uncertainty, SS at 0.63 V and 100 C, on
extracted parasitics, on both levels of release 1.0 (``10f9e78``, run record ``signoff_release``):

===================================  ====================  ====================
Figure                               Slice, routed         Top, routed
===================================  ====================  ====================
setup WNS, func, SS                  +29.0 ps              +52.5 ps
hold WNS, both modes, FF             +9.0 ps               +6.3 ps
markers, router's own check          0                     3, M6 spacing
verdict                              SIGNOFF PASS          SIGNOFF PASS
===================================  ====================  ====================

The top's three markers lie between its VDD and slices 0, 4 and 6. The sign-off's routing check
leaves spacing between supply wires to its DRC, which checks a sample of windows, so it did not
judge them. They stay in releases 1.0 and 1.1, whose layouts are fixed.

Some figures rest on models and abstracts rather than on silicon data:

- The register file's Liberty view is typical only, so its delays carry twice the OCV derate and its
  50 ps hold time stands at FF too. It has no layout, and stays an empty cell in the GDS.
- The sensor's abstract, its SS, TT and FF timing views and its stub are ours.
- The SRAM and sensor currents under `IR drop`_ are assumed.

RTL freeze
==========

The RTL is frozen at ``8f1caf9``. The last changes before it, each with its reason:

- ``6122bc3``: every port output that offers or takes a transfer closes at once when its domain's
  reset falls, the first request is taken in cycle 0, and the slice bypasses its reset register
  in ``test_mode``. The bench's reset runs and random starts called for it.
- ``8f1caf9``: the slice's assertions wait for two low samples of the reset, because a random
  start could open them an edge before the top's flops that drive the slice were reset. The guards
  drive nothing, so the netlists did not change.

A later RTL change needs a reason of the same kind (a failed check, a layout that cannot close, or
a fault of the design review) and a new whole sign-off of both levels.

The outline is fixed with it, from the derivation under `Sizes and margins`_:

======================  ===================  =============================================
Level                   Outline (um)         From
======================  ===================  =============================================
``qu_slice``            78.624 x 117.45      the scan netlist at 52% utilization (9,202 um2),
                                             182 steps of 0.432 um by 435 rows
``bobolink_qu``         733.104 x 183.60     eight slices, six 6 um channels, the 60 um bay
                                             and the 65 um spine, 3.99 to 1
======================  ===================  =============================================

The sign-off configurations hold both outlines as goals on the die's width and height, so that a
run on a changed outline fails.

Speed grade 1.0 GHz
===================

Release 2.0 is release 1.1's function at a 1.0 ns core clock, a drop-in replacement for release
1.1 with the same outline, ports, pin order, sensor position and bump map. The RTL and bench are
release 1.1's (``rtl/`` with ``eco/rtl.patch``, ``tb/`` with ``eco/tb.patch``), and the bench runs
at ``+period_ns=1.0``. The grade builds in ``build/g1000`` with the release's scripts, its own
constraints and the settings of ``flow/grade.mk``, each of which is off in the releases.

Clocks and bounds
-----------------

======================================  ===================  ===================
Item                                    Releases 1.0, 1.1    Release 2.0
======================================  ===================  ===================
``clk`` in func                         1.0666 ns            1.000 ns
``ring_clk``, ``sensor_clk``, shift     10, 50, 10 ns        unchanged
Uncertainty, setup and hold             32 and 8 ps          unchanged
Core, network and ring port budgets     430, 580, 5,000 ps   unchanged
Crossing and reset bound                1.0 ns               0.9 ns
Throughput each way                     60 Gb/s              64 Gb/s
======================================  ===================  ===================

The port budgets stay absolute, since the cluster crossbar and the network interface keep their own
delays in the faster bin, so our part of every port path loses the whole 67 ps. The crossing and
reset bound stays under the core period, so that a held word has settled before its toggle can be
seen. The grade's constraints set the period, the bound and the slice budgets and then read the
release's. A register-to-register path in ``clk`` keeps about 1,000 - 32 - 95 - 40 = 833 ps for
logic and wire at SS, and about 792 ps after the 5% OCV. Core ports keep 1,000 - 430 - 32 - 40 =
498 ps from pin to flop.

Slice port budgets at 1.0 ns
----------------------------

The budgets are derived from flat timing. ``FLAT_BUDGETS=1`` on ``scripts/flat_timing.tcl``
splits every setup path through a group of slice pins at the slice's edge, and gives the worst
delay on each side over all eight copies: from the launching clock pin to the edge for inputs and
from the edge to the capturing register's D pin for outputs on the top's side, and the rest inside
the slice. Func, SS, routed:

================  ==============  ================  ==============  ================
Group             Release 1.0     Release 1.0       Release 2.0     Release 2.0
                  top side (ps)   slice side (ps)   top side (ps)   slice side (ps)
================  ==============  ================  ==============  ================
``park_*``        435             344               480             350
other inputs      629             221               561             230
outputs           695             210               606             200
================  ==============  ================  ==============  ================

An input budget b must cover the top's side, and leave the slice 1,000 - 32 - 20 - b ps, with
about 20 ps of setup. The park inputs therefore take b between 480 and 598 ps, and the other
inputs between 561 and 718 ps. We keep the release's proportions: 515 ps for the park inputs
(0.55 ns scaled to the period), with 35 ps for the top and 83 ps for the slice in hand, and 650 ps
(65%) for every other port, with 89 and 68 ps in hand. The outputs leave the slice 318 ps for 200
ps of its own. The top times the slices by their views, not by these budgets, so the top's 606 ps
after an output is met there (+121.6 ps flat through the outputs). One slice netlist closes in all
eight placements, with flat setup of +15.9 ps or more through every copy's pins (run record
``grade_1000_implementation``).

Grid, spares and scan
---------------------

- The top's M8 straps are at a 12.25 um pitch and its M9 straps at 10.2 um, three pitches between
  the VDDA straps, so that VDD and VSS each have 15 M8 straps and reach the top row of bumps, and a
  20 um pad covers two M9 straps of its net almost everywhere. VSS then has 157 feed points and VDD
  159, against 107 and 137 in release 1.0.
- The top's M5 and M6 straps stop 0.2 um outside every slice. The grid generator ran them into the
  slices up to the next M7 strap, where they broke the spacing rule against the slices' own shapes.
- The top's place stage puts 16 spare clusters on the spine below the sensor's keep-out, 40 cells
  each in release 1.1's mix with one tie cell for every eight, 1.1% of the placed cells.
- Chain 19 takes the ``ring_clk`` flops and then the ``sensor_clk`` flops, each run along its
  clock's tree, where release 1.0 left it as stitched.

Open
----

- The slices' own tree stays at about 300 ps at SS, and the top's registers at about 776 ps, after
  three attempts to shorten it (run record ``grade_1000_implementation``). The 5% derates on that
  insertion cost every port path about 108 ps at SS and set the port-input hold buffers.

Late change 2: event hold (release 2.1)
=======================================

NET_CONTROL (0x120, core domain) holds event flits from reset until software has written
CLUSTER_ID and then EVENT_HOLD 0, and its bit 1 shows whether any event is waiting (Bobolink-QU
interface, NET_CONTROL). Release 2.0's base-layer masks are made, so release 2.1 makes the change
on release 2.0's routed top in metal only, with the spares that release 2.0 placed on the spine.
The patches of ``eco2/`` go over release 1.1's patched RTL, interface and bench, and make builds the
ECO in ``build/eco2`` from release 2.0's routed top, which it rebuilds and checks against its
digest.

Function and where it lies
--------------------------

- The ring side takes exactly 0x120 as a core-domain access for reads and writes, so the requests
  taken 1 to 7 ring cycles after it answer BUSY. The held address already carries byte address
  bit 5 and the held data bit 0, so no crossing is added.
- The core side tells 0x100 from 0x120 by that address bit, for writes and for the read data.
- EVENT_HOLD is a flop set by ``rst_n`` (synchronously, since the spare flops have no reset pin)
  beside the core-side registers at x = 115 um. The notifier's test for waiting events lies at
  x = 247 um. EVENT_HOLD goes east through three inverters at the clusters between, and gates that
  test before the buffer that carries it to the send decision, so held events count as absent in
  both the send decision and the answer's turn. EVENT_WAITING, the same test ungated, comes back
  west through three inverters.

Budgets
-------

Both crossings are single-cycle ``clk`` paths. On release 2.0's database the test for waiting
events had 72.4 ps of setup slack at SS, and EVENT_WAITING's destination, the read data, about
450 ps from the test. A spare gate with 30 um of wire costs about 60 ps at SS, and a hop of 45 um
through an INVx2 about 60 to 80 ps. Both fit without a register at the receiving end, so the
specification's timing of the two bits is the RTL's: a write of EVENT_HOLD acts from the cycle
after it, and EVENT_WAITING is read in the cycle of the access.

Route and masks
---------------

The router lays again the whole wire of every net that an edit touches. The route stage therefore
holds every other net as special wiring, routes the touched nets on M2 to M6, and splices their
wiring into release 2.0's DEF, so every other line of the DEF stays. M7 and everything above never
change, and a layer-by-layer comparison of the two GDS files lists the masks that did.

Open
----

- The flat hold margin at FF is +0.1 ps on the output ``net_in_credit``, where release 2.0 had
  +8.6 ps. The path is unchanged: the output's budget counts from the register nearest the mean
  clock arrival, and the new sink moved that pick (run record ``eco2_event_hold``).

Power recovery at 1.0 GHz
=========================

Release 2.2 is release 2.1's function, built afresh for power: at most 161 mW for the whole unit on
the workload at SS and 1.0 GHz, 10% below release 2.1, as a drop-in for release 2.1 with the same
outline, ports, pin order, signal pin shapes, sensor bay, bump map, clocks and budgets. It builds in
``build/lp`` (``flow/lp.mk``) from release 2.1's patched sources with late change 3 and
``lp/rtl.patch``, under late change 3's constraints.

- Baseline: release 2.1 measured again with its slice inside release 2.1's top RTL and bench
  (``qu_slice_1000_r21``, ``bobolink_qu_1000_eco2_r21``), split by unit and role from the sign-off's
  own per-instance figures (``scripts/power_breakdown.py``). The register files' clock pins draw on
  every edge, enabled or not, and lead the ranking.
- Change: each register-file port's clock is gated by its registered enable, a whole cycle ahead of
  the edge that it opens, and ``scan_en`` keeps both clocks running in shift. No register that
  captures a port changes, so the port paths keep their timing, and the output ports must equal
  release 2.1.1's on every edge of every bench run (``make compare-ports-lp``).
- Layout: the slice keeps release 2.0's signal pins, each in its place (``SLICE_PIN_DEF``). At both
  levels a recovery stage after detailed route takes the place of the hold ECO: surplus hold buffers
  come out, repair and recovery run in rounds on extracted wires, and at the top the ends fed from
  an input keep 10 ps of hold, since their paths share no clock path with the port budgets'
  reference register. Each change stays out of the released stages, which ``make stage-guard``
  holds to releases 1.0 to 2.1.
- Release: the release run signs off every configuration of every release from one kept build,
  each slice before its tops.

The measured figures and what is open are in run record ``power_recovery``.

Late change 3: event flit mend and reset bound (release 2.1.1)
==============================================================

Release 2.1's notifier can send a second event flit with the state that the first one already
carried. The flit chosen in a cycle carries that cycle's full and empty flags, a change seen in the
same cycle included, but that change set the queue's pending bit again. The interface asks for one
flit (Bobolink-QU interface, Meeting requests). The mend clears the pending bit whenever its flit
is sent, ``(changed | event_pending) & ~event_sent``. Release 2.1's base layers are made, so release
2.1.1 makes the mend on release 2.1's routed top in metal only, and release 2.2 takes it in its
sources. The patches of ``eco3/`` go over release 2.1's patched RTL, interface and bench, and make
builds the ECO in ``build/eco3`` from release 2.1's routed top.

Edits
-----

- 31 pending bits take their next state from one OA331 gate,
  ``(changed | pending | pending) & (changed | not_sent_a | not_sent_b) & reset_n``. In 30 of them
  B1 leaves the change for the net at B3, which gives ``(changed | pending) & not_sent & reset_n``.
- Queue 14's change net climbs to M7, and a touched net is laid again below M7, so its gate stays
  as it is. Its flop takes ``(not_sent_a | not_sent_b) & next`` from an OA21 spare, 12 um away.
- Queue 0's gate is an AO32, ``(reset_n & not_sent & pending) | (reset_n & changed)``. Its change
  term takes ``not_sent`` through the nearest free AND2 spare, 16 um away on the spine.

The edit script finds each gate from its flop and checks it against the form that its edit expects,
so a different netlist stops the stage. Late change 2's connect, route and splice stages run the
edits, and the equivalence check proves the routed netlist against the patched RTL.

Reset bound
-----------

The constraints bound the raw resets to the registers by 0.9 ns, but counted the bound from the
capturing clock's arrival, which adds its insertion (about 730 to 850 ps at SS on ``clk``). Release
2.1.1's constraints count it from the port, as every other bound is counted. The core reset reaches
4,248 registers, most of them through the synchronizer's asynchronous clear and its scan bypass into
the synchronous resets of the core domain. On release 2.1's routed top the latest of them is reached
1,011 ps after ``rst_n`` at SS, and 419 endpoints, most of them in the sequencer, miss the bound by up to
129 ps. The first 258 ps are the repeater chain from the pin to the synchronizer's bypass gate, and
the rest is the synchronized reset's tree. Both are cells, which a metal-only change can neither
resize nor add to, and the spares on the spine are no stronger than the repeaters. Moving the bypass
gate's reset input to an earlier repeater would gain nothing, since the path through the
synchronizer's clear arrives about 40 ps after it. The miss stays open for release 2.1.1.
``ring_rst_n`` meets the bound. Release 2.2, laid out afresh with these constraints, meets it.
