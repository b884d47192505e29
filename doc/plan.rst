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
``WAITERS``            64     waiter entries per slice (32 to 96 accepted)
``TICKET_W``           10     ticket width
``RSP_DEPTH``          8      response buffer entries (and credits) per port
``REQ_DEPTH``          4      request FIFO entries (and credits) per port
``NET_IN_DEPTH``       4      ``net_in`` receive buffer, in flits
``NET_GRANT_DELAY``    32     cycles from reset release to the first credit grant
``SCAN_CHAINS``        20     top-level scan chains
``SLICE_SCAN_CHAINS``  2      scan chains per slice
``CLUSTERS``           18     clusters on the die
=====================  =====  ===================================================

A ticket is taken modulo 1024. At most 8 x 96 = 768 requests can wait on one queue and direction, so
tickets never alias.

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
       gates.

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
``unwoken(push)`` is not 0 and the free slots exceed ``woken(push)``. A round-robin picker issues one
pop wake and one push wake per cycle at most, with ticket ``wake``, and increments ``wake``. No action
of the loop lowers entries minus woken pops or free slots minus woken pushes, so a wake never promises
an entry that a later decision takes.

The notifier delivers a wake registered at the end of cycle W to the slices' wake registers at the
end of W+5. A park decided at the end of cycle 3 is written into its entry at the end of cycle 9. The
earliest wake of that request is registered at the end of cycle 4 and compared in cycle 10, and the
table compares each wake with the entry written in the same cycle, so no wake is missed.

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
- Parking room. The port counts occupied waiter entries and reservations (in-flight PUSH and POP
  marked ``may_park``). A new PUSH or POP is marked only while occupied plus reserved is below
  ``WAITERS``. The mark returns with the result and releases the reservation, and a PARK turns it
  into an occupied entry. A granted replay frees its entry. Acceptance never waits on room, so
  throughput does not depend on ``WAITERS``.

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
synchronizers pass their input through.

Floorplan and clocking
======================

=============  =====================================================================================
Item           Plan
=============  =====================================================================================
Outline        600 x 150 um
Spine          full width along the south edge, 30 um tall: core ports, crossbars, their registers
Slices         one row of eight above the spine, R0, slice ``k`` above core ``k``'s pins, 64 x 119 um
Channels       6 um between slices, except the sensor bay
Sensor bay     44 um wide between slices 3 and 4
Sensor         centre at (300, 43) um, 32 um from the block's centre, keep-out crossing the spine
Centre         sequencer, notifier and ingress beside and above the sensor, network pins below it
Ring client    west end of the spine, beside the ring pins, with its sensor side in the bay
=============  =====================================================================================

Each slice places one SRAM flush with its west edge (mirrored) and one flush with its east edge, both
near its south edge with their pins facing the logic between them. The waiter table fills the north
part. Slice pins sit on the south edge on M3 and M5, facing the spine. Slices route to M6 and the top
to M7.

The crossbars run east-west in the spine on M4 and M6. M7 is vertical, so over the sensor only M6
carries them, with M4 in the 23 um below the keep-out, and M7 serves the north-south hops to the
centre above the sensor. The keep-out is the sensor's body plus its 5 um halo, 40 x 40 um, with no
cell and no M1 to M5 wire.

The core clock enters on the west edge and runs along the spine in a balanced trunk to each slice's
clock pin and to the top's leaf trees. Each slice is tapped earlier than the top's leaves by the clock
latency in the slice's own timing view, so that slice and top registers are balanced. Port registers
across the whole width must lie within the sign-off's port-skew bound of the mean. The flat timing run
checks both.

Power
=====

Slices have M1 and M2 rails with M5 and M6 straps, and their supply pins on M6. The top adds M7 to M9.
M8 and M9 carry only power, and the top joins each slice's M6 pins through M7. The bump map assumed
for the block is given in the Bobolink-QU integration notes. Each bump feeds the M9 straps over its
pad's footprint, not at one point.

VDDA is a separate grid from its two bumps to the sensor's pins. Each SRAM is taken as drawing 3 mW
and the sensor 1.2 mA at 0.7 V (0.84 mW).

Scan
====

Every flop except those of the reset synchronizers is a scan flop, stitched by location after the
first global placement. Clock gates take ``scan_en`` as their test enable.

=========  =============================================  =============
Chains     Flops                                          Clock
=========  =============================================  =============
0 to 15    slice ``k``: chains 2k and 2k+1                ``clk``
16 to 18   top core-domain flops                          ``clk``
19         ring-domain flops and sensor-domain flops      ``ring_clk``
=========  =============================================  =============

A slice's 6,650 flops (see below) give chains of about 3,300, which shift in 33 us at 10 ns.

Sizes and margins
=================

Slice area
----------

A waiter entry holds about 98 bits: valid and woken (2), direction (1), queue (5), warp (6), tag (8),
data (64) and ticket (10). With 64 entries that is 6,272 flops. The slice's other registers (command
inputs 82, read data 64, park input 95, wakes 32, replay output 101, take and done 8) add about 380,
so a slice holds about 6,650 flops. The rest of the 18,000 estimated cells is logic, mostly the
replay select and the wake compares.

Cell areas are from the ASAP7 RVT LEF. An average logic cell is taken as 6 sites (0.324 x 0.27 um,
the size of AOI22xp5 or AND2x2).

=================================  =======  ==============  ============
Item                               Count    Each (um2)      Area (um2)
=================================  =======  ==============  ============
flops after scan swap (SDFHx1)     6,650    0.3645          2,424
logic cells                        11,350   0.0875          993
``fakeregfile_128x64``             2        8.36 x 33.6     562
total                                                       3,979
at 52% utilization                                          7,652
=================================  =======  ==============  ============

Before the scan swap the flops are DFFHQNx1 (0.2916 um2), 485 um2 less. We take the outline as
64 x 119 um (7,616 um2, 52.2%). The width leaves 47 um of logic between the two SRAMs (8.36 um each),
and the height holds the SRAMs near the south edge with the waiter table above them. ``WAITERS``
scales the waiter table, about 40 um2 of cells per entry, so 32 entries would save about 2,600 um2 and
96 would add as much.

Die
---

================================  ===========================================
Dimension                         Derivation
================================  ===========================================
width, 600 um                     8 x 64 + 6 x 6 (channels) + 44 (bay) + 2 x 4
height, 150 um                    30 (spine) + 119 (slices) + 1
================================  ===========================================

The sensor's body spans y = 28 to 58 um and its keep-out 23 to 63 um, so the keep-out crosses the
spine's north edge at 30 um and leaves M4 23 um beneath it. Its centre is 32 um from the block's
centre at (300, 75), within the 40 um that the die's thermal plan allows.

Outside the slices the top has 90,000 - 8 x 7,616 - 1,600 (keep-out) = 27,500 um2. Its registers are
counted below. The top holds about 15,000 flops, so it will exceed its estimate of 18,000 cells but
stay below the ceiling of 36,000. At about 28,000 cells it takes about 6,600 um2, 24% of its area,
but the centre (request FIFOs, pointers and tickets, about 6,000 flops) must fit in the 44 um bay
beside the keep-out, about 5,000 um2, at about 55%.

====================================================  ========
Top registers                                         Flops
====================================================  ========
response buffers, 8 x 8 x 80                          5,120
request FIFOs, 8 x 4 x 86                             2,752
pointers (64 x 7) and tickets (32 x 2 x 3 x 10)       2,368
port link and park registers, 8 x 200                 1,600
decision and command stages, cycles 2 to 7            1,500
replay slots, 8 x 100                                 800
notifier, ingress, answer store, core registers       900
total                                                 about 15,000
====================================================  ========

Pins
----

The south edge carries 8 x 169 + 132 = 1,484 pins, on average one per 0.40 um. Each core's 169 pins
sit beneath its slice on M5 at 0.336 um (7 tracks), spanning 56.8 um of the slice's 64. The network's
132 pins sit beneath the sensor bay at the same pitch, spanning 44.4 um of the 56 um between slices 3
and 4. The west edge carries 112 pins. The ring, clock and reset pins (70) sit in the spine's 30 um
on M4 at 0.384 um (8 tracks), and the 42 scan and test pins sit above them at 2.4 um.

A slice has 391 pins on its south edge, in the 47 um between its SRAMs. They alternate between M3
(196 pins at 0.216 um, 6 tracks) and M5 (195 pins at 0.240 um, 5 tracks).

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
every data input                 0.693 ns (65%)       302 ps to the flop after setup
every output                     0.693 ns (65%)       247 ps of wire after clock to Q
``scan_en``, ``test_mode``       4 ns in scan_shift
===============================  ===================  ===============================

The top keeps 65% of the cycle for the wire between the centre or a port and the slice, about 600 ps
after clock to output, for at most 300 um. One slice netlist must close in all eight placements.

Pop latency
-----------

The pipeline above gives 9 cycles from acceptance to ``rsp_valid``, against the specification's limit
of 12. The 3 spare cycles are for transport stages that placement may call for, most likely one in
each crossbar beside the sensor. Each added stage also lengthens the response-credit loop by one
cycle.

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
two bumps.

Protocol models
===============

The Murphi models of the parking protocol and of the sequencer pipeline are described here.

RTL freeze
==========

The outline is fixed at RTL freeze from the measured area of the first synthesis, and joins the
sign-off limits then. RTL freeze is not declared yet.
