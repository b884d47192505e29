=========================
Bobolink-QU interface
=========================

Bobolink-QU holds 32 ring queues (0 to 31) of 64 slots each, every slot a 64-bit entry. Warps on the
cluster's eight cores push and pop entries through one request port and one response port per core.
Entries also arrive from other clusters as remote pushes on the network input, and the unit reports
full and empty changes of its queues to other clusters on the network output. A register ring gives
access to configuration, counters and the readings of the thermal and droop sensor inside the block.

This document gives what is seen at the ports and registers. The design behind it is described in
the Bobolink-QU plan.

Clocks and modes
================

==============  ======================  =====================  ========================  ========================================================
Clock           Source                  Period (func)          Period (scan_shift)       Logic
==============  ======================  =====================  ========================  ========================================================
``clk``         port                    1.0666 ns (937.5 MHz)  10 ns                     queues, core ports, network links, core-domain registers
``ring_clk``    port                    10 ns (100 MHz)        10 ns                     register ring node, ring-domain registers
``sensor_clk``  sensor pin ``clk_out``  50 ns (20 MHz)         replaced by ``ring_clk``  sensor configuration and capture
==============  ======================  =====================  ========================  ========================================================

The three clocks are asynchronous to each other. Setup uncertainty is 32 ps and hold uncertainty
8 ps on every clock.

==========  =============  ===========  ===========================
Mode        ``test_mode``  ``scan_en``  Use
==========  =============  ===========  ===========================
func        0              0            normal operation
scan_shift  1              1            shifting of the scan chains
==========  =============  ===========  ===========================

Ports
=====

Every core port and network port is sampled or driven on the rising edge of ``clk``. The
budget is the input delay or output delay allowed outside the block, against the clock at the port.
The core ports of core ``k`` (``k`` from 0 to 7) are:

======================  =====  ===  =====  ======
Port                    Width  Dir  Clock  Budget
======================  =====  ===  =====  ======
``core<k>_req_valid``   1      in   clk    430 ps
``core<k>_req_ready``   1      out  clk    430 ps
``core<k>_req_opcode``  2      in   clk    430 ps
``core<k>_req_queue``   5      in   clk    430 ps
``core<k>_req_warp``    6      in   clk    430 ps
``core<k>_req_tag``     8      in   clk    430 ps
``core<k>_req_data``    64     in   clk    430 ps
``core<k>_rsp_valid``   1      out  clk    430 ps
``core<k>_rsp_ready``   1      in   clk    430 ps
``core<k>_rsp_status``  2      out  clk    430 ps
``core<k>_rsp_warp``    6      out  clk    430 ps
``core<k>_rsp_tag``     8      out  clk    430 ps
``core<k>_rsp_data``    64     out  clk    430 ps
======================  =====  ===  =====  ======

That is 169 signals per core. The network ports are:

==================  =====  ===  =====  ======
Port                Width  Dir  Clock  Budget
==================  =====  ===  =====  ======
``net_in_valid``    1      in   clk    580 ps
``net_in_flit``     64     in   clk    580 ps
``net_in_credit``   1      out  clk    580 ps
``net_out_valid``   1      out  clk    580 ps
``net_out_flit``    64     out  clk    580 ps
``net_out_credit``  1      in   clk    580 ps
==================  =====  ===  =====  ======

Clock, resets, the ring and scan enter on the west edge:

==================  =====  ===  ============================  ====================
Port                Width  Dir  Clock                         Budget
==================  =====  ===  ============================  ====================
``clk``             1      in   clock                         none
``rst_n``           1      in   asynchronous                  synchronized inside
``ring_clk``        1      in   clock                         none
``ring_rst_n``      1      in   asynchronous                  synchronized inside
``ring_in_valid``   1      in   ring_clk                      5 ns
``ring_in_data``    32     in   ring_clk                      5 ns
``ring_out_valid``  1      out  ring_clk                      5 ns
``ring_out_data``   32     out  ring_clk                      5 ns
``scan_en``         1      in   clk, ring_clk                 4 ns in scan_shift
``test_mode``       1      in   static                        constant in each mode
``scan_in``         20     in   clk (0 to 18), ring_clk (19)  4 ns in scan_shift
``scan_out``        20     out  clk (0 to 18), ring_clk (19)  4 ns in scan_shift
==================  =====  ===  ============================  ====================

Ports that have no budget of their own in func mode (``rst_n``, ``ring_rst_n``, ``scan_en``,
``scan_in``, ``scan_out``) are given 430 ps against ``clk`` there. The south edge carries 1,484 pins
and the west edge 112.

Requests and responses
======================

Both directions use a valid/ready handshake. A request is accepted in a cycle in which
``core<k>_req_valid`` and ``core<k>_req_ready`` are both 1, and a response is delivered in a cycle in
which ``core<k>_rsp_valid`` and ``core<k>_rsp_ready`` are both 1. A core may hold ``rsp_ready`` at 0,
but it must return it to 1 eventually (see `Meeting requests`_). ``req_ready`` is 0 while the core's 4
request credits are in use, while a replay of the core is sent and during reset, and a core must not
expect it at 1 in any given cycle.

==============  ========  =====
``req_opcode``  Name      Parks
==============  ========  =====
0               PUSH      yes
1               POP       yes
2               TRY_PUSH  never
3               TRY_POP   never
==============  ========  =====

==============  =====  ================================================================
``rsp_status``  Name   Meaning
==============  =====  ================================================================
0               OK     the push stored its entry, or the pop took one (in ``rsp_data``)
1               FULL   a TRY_PUSH found no free slot it could take
2               EMPTY  a TRY_POP found no entry it could take
3               RETRY  a PUSH or POP had to park, but its core had no waiter room
==============  =====  ================================================================

Every accepted request gets exactly one response. ``rsp_warp`` and ``rsp_tag`` return the request's
warp and tag unchanged, and the core matches each response to its request by them. The unit never
checks that a core's outstanding warp and tag pairs differ. ``req_data`` is used only by pushes, and
``rsp_data`` is defined only on an OK response to a pop. Every value of ``req_opcode`` and
``req_queue`` is legal.

Queue state
-----------

A queue is empty when it holds no entry and full when it holds 64. Entries leave a queue in the order
in which they entered it. For each queue and direction (push or pop), the unit also keeps the requests
that have parked and not yet been served, in the order in which they parked. A direction is *held
back* when it has such requests. FULL, EMPTY, RETRY and a refusal change no state.

The outcome of a request is decided once, when it is granted at the centre, from the queue's state at
that moment:

===========  ===============================  =========================================================
Request      Queue state when decided         Outcome
===========  ===============================  =========================================================
PUSH         not full, push not held back     OK, entry appended
PUSH         full or push held back, room     parks, answers OK when its replay is served
PUSH         full or push held back, no room  RETRY
POP          not empty, pop not held back     OK, head entry returned
POP          empty or pop held back, room     parks, answers OK with an entry when its replay is served
POP          empty or pop held back, no room  RETRY
TRY_PUSH     not full, push not held back     OK, entry appended
TRY_PUSH     full or push held back           FULL
TRY_POP      not empty, pop not held back     OK, head entry returned
TRY_POP      empty or pop held back           EMPTY
remote push  not full, push not held back     accepted, entry appended
remote push  full or push held back           refused, queue unchanged
===========  ===============================  =========================================================

Room means that the request was marked as allowed to park (see `Waiter room`_). Note that a TRY_POP
answers EMPTY when the queue holds entries while pops are held back, and a TRY_PUSH answers FULL in
the mirrored case. Held-back state of the other direction does not affect a request.

Parking and waking
------------------

A parked request waits in the waiter table of its own core and gives no response until it is served.
The unit wakes parked requests on the queue's state. A parked pop is woken when the queue holds more
entries than there are woken pops on it that are not yet served, and a parked push when the queue has
more free slots than there are woken, unserved pushes. This includes a request that parked in the
cycle of the change. On each queue and direction, requests are woken in the order in which they
parked. The unit wakes at most one pop and one push per cycle, and keeps waking while the condition
holds.

A woken request is replayed by its port. Each queue and direction has a serve ticket, and a replay is
served only when it holds that ticket, that is, when every request that parked before it on the same
queue and direction has been served. A replay that is not next is bounced and presented again later.
Bouncing is not seen at the ports. A served replay always finds its entry or free slot, so a parked
request always answers OK and never parks twice. Requests that parked on one queue and direction are
therefore served in their parking order, across all cores.

A port sends its woken requests to the centre one at a time, each at least 4 cycles after the one
before (the replay interval), whether that one was served or bounced. The waiter table has the next
woken request ready within that time, so a port with woken requests whose replays are granted at once
replays one every 4 cycles, and their responses leave 4 cycles apart. A replay waits longer only
while its core's response path is full or while other requesters of its direction are granted first.

Waiter room
-----------

Each core has ``WAITERS`` waiter entries (80 in the present design, between 32 and 96 in every
design that meets the specification). When a PUSH or POP is accepted, its port marks it as allowed to
park if the core's occupied entries plus its other accepted PUSH and POP requests already marked and
not yet decided number fewer than ``WAITERS``. A marked request that must park takes an entry. An
unmarked request that must park answers RETRY. TRY_PUSH and TRY_POP are never marked.

Acceptance never waits on waiter room. Occupied entries and marked requests are always among the
core's requests accepted and not yet answered, so a PUSH or POP that must park always parks when, at
its acceptance, its core had fewer than ``WAITERS`` other requests accepted and not yet answered. With
``WAITERS`` or more, it may park or answer RETRY.

Order seen by a core
--------------------

- The responses to a core's requests that did not park leave in the order in which the requests were
  accepted, whatever their status.
- A parked request answers when its replay is served, so its response can follow responses to later
  requests.
- Among one core's PUSH and TRY_PUSH requests to one queue that complete OK, entries enter the queue in
  acceptance order. Among its POP and TRY_POP requests to one queue that complete OK, earlier requests
  take earlier entries.
- The order in which requests of different cores reaching the centre in the same cycle are decided is
  free. The centre arbitrates round robin among cores, separately for the push and pop directions,
  so a waiting request is passed at most once by each other requester of its direction.

Meeting requests
================

Requests decided in one cycle see the queue state at the start of that cycle. The outcome where
requests meet on one resource is:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A push and a pop of one queue decided in the same cycle
     - Both see the start-of-cycle state. On an empty queue the push completes and the pop parks (or
       answers RETRY or EMPTY); the new entry then wakes the pop. A full queue is the mirror case.
       With entries and free slots, both complete and the pop takes the older head entry.
   * - Two pushes, or two pops, of one queue from different requesters in the same cycle
     - Decided one after the other, in a free order. The second sees the first's effect.
   * - A push of a slot, and a pop of the same slot decided in the next cycle
     - The pop returns the pushed entry. This holds for any two cores, whatever their distance.
   * - A pop of a slot on a full queue, and a push into the same slot in the next cycle
     - The pop returns the old entry and the push stores the new one.
   * - A request parks in the cycle in which a grant changes its queue's state
     - It is woken from the next cycle if the entry or slot is not promised to an earlier request.
   * - A new request on a held-back queue and direction
     - It parks behind the held-back requests, or answers RETRY, FULL or EMPTY as the table above
       says. It never overtakes them.
   * - Two woken replays on one queue and direction, from one core or several
     - The one holding the serve ticket is served. The other is bounced and served in its turn.
   * - A woken replay of a core whose response path is full
     - It waits, and later tickets of its queue and direction wait behind it. Other queues and cores
       continue.
   * - A core holds ``rsp_ready`` at 0
     - The centre decides a core's request only while fewer than 8 of its responses wait in the port
       or are on their way to it, so no response is lost. ``req_ready`` stays 0 while 4 accepted
       requests of the core wait undecided.
   * - A replay and a new request at one port in one cycle
     - The replay goes to the centre and ``req_ready`` is 0 in that cycle. A port sends at most one
       replay at a time, so new requests still pass.
   * - A remote push and a core's push to one queue in the same cycle
     - Decided one after the other, in a free order.
   * - A wake and the park of the request it wakes in the same cycle
     - The request is woken.
   * - Two full or empty changes of one queue before its event flit leaves
     - One flit, carrying the queue's present state.
   * - An event flit and an answer flit ready in the same cycle
     - Sent one after the other, in a free order.
   * - A CLUSTER_ID write and an event flit in the same cycle
     - The flit carries the old or the new identifier.
   * - A counter read and a counted event in the same cycle
     - The read may or may not include the event.
   * - A ring request taken while a core-domain access is outstanding
     - BUSY (see `Register ring`_).
   * - A SENSOR_CFG write while an earlier value is still crossing to the sensor
     - The last value written reaches the sensor.

Latency and throughput
======================

Pop latency is counted in ``clk`` cycles from the cycle of acceptance (cycle 0) to the first cycle in
which ``rsp_valid`` is 1 for its response. Without contention (the port's earlier requests decided, no
other requester of the same direction, ``rsp_ready`` at 1, the queue not empty and pop not held back)
the design gives 9 cycles, as the testbench measures. The specification's limit is 12 cycles, and tests
check against 12. Every response that does not park (push, try, RETRY) takes the same number of cycles.

The unit decides one push and one pop in every cycle in which a push and a pop are waiting to be
decided, also on one queue on consecutive cycles. With OK requests this is 64 bits x 937.5 MHz =
60 Gb/s each way across the unit, and the testbench's workload measures 60.0 Gb/s each way. At most
one request of a core is decided per cycle, and its response credits hold a single core to 8 decisions
in 9 cycles, so the full rate needs requests from at least two cores in each direction. A bounced
replay, a park, FULL, EMPTY and RETRY each use the decision slot of their direction for that cycle.
Throughput does not depend on ``WAITERS``, on parked requests of other queues or on the network
output's credits.

Network links
=============

Both links carry 64-bit flits, one per cycle at most, with credits counted per flit. The sender may
send a flit only while it holds a credit, and each flit uses one. A credit is returned by a one-cycle
pulse on the credit wire, one credit per pulse.

- ``net_in``: the unit's receive buffer holds 4 flits. Each flit's credit is returned when its buffer
  entry is freed.
- ``net_out``: the unit's credit count starts at 0 and adds one per ``net_out_credit`` pulse. It holds
  at most 15 credits, so the partner's receive buffer may be at most 15 flits.

Credits after reset
-------------------

While ``rst_n`` is low, both links are in reset and both credit counts are 0. After the core domain
leaves reset (cycle 0, see `Resets`_), the unit pulses ``net_in_credit`` in cycles 32 to 35
(``NET_GRANT_DELAY`` is 32), granting its whole buffer. The partner must reset with ``rst_n``, grant
its own buffer in the same way, and release its reset within 16 cycles of the unit's release, so that
each side counts from zero before the other grants. A pulse that arrives while the unit is in reset is
lost.

Flits
-----

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Flit
     - Link
     - Fields
   * - push header
     - in
     - [63:60] 1, [59:55] source cluster (0 to 17), [54:50] queue, [49:0] ignored
   * - push data
     - in
     - [63:0] entry, the flit after a push header
   * - event
     - out
     - [63:60] 2, [59:55] CLUSTER_ID, [54:50] queue, [1] full, [0] empty, others 0
   * - answer
     - out
     - [63:60] 3, [59:55] destination (the push's source), [54:50] queue, [0] 1 accepted or
       0 refused, others 0

A remote push is a header followed by a data flit. The flits need not be on consecutive cycles, and
the flit after a header is always taken as its data. A flit in header position whose type is not 1, or
whose source is 18 or more, is discarded, its credit is returned and NET_DISCARDS counts it. Remote
pushes are decided in arrival order, and a remote push never parks.

Every remote push is answered with one answer flit, accepted or refused. Each other cluster may have
at most one unanswered remote push to the unit. A sender that breaks this rule gets one answer for the
pushes that share a pending answer, carrying the later outcome. Answers never wait for
``net_out_credit`` inside the ingress, so refusals never hold ``net_in`` credits.

After every change of a queue's full or empty state, the unit sends an event flit for that queue. The
flit carries the state at the time it is sent, and changes that happen before it is sent are merged
into it. The last event flit sent for a queue therefore matches the queue's final state. No event is
sent for the state that reset leaves (all queues empty). Event and answer flits share ``net_out``
round robin, and the order among queues is free.

Register ring
=============

The ring carries 32-bit words on ``ring_clk``. A packet is two words on consecutive cycles with
``ring_in_valid`` at 1: a header and a payload. Senders never split a packet.

===========  ==========================================
Header bits  Field
===========  ==========================================
[31]         response (0 request, 1 response)
[30]         write
[29:24]      hop count
[23:12]      byte address, word aligned
[11:2]       0, ignored
[1:0]        status in responses: 0 OK, 1 ERROR, 2 BUSY
===========  ==========================================

Every word leaves the node exactly 8 ``ring_clk`` cycles after it arrives (a word on ``ring_in`` in
cycle n is on ``ring_out`` in cycle n + 8). A request with a hop count other than 0 leaves with the
hop count one lower. A response passes unchanged. A request with hop count 0 is taken by the node,
which answers in the same packet slot. The response header keeps the request's write bit, hop count and
address, with bit 31 set and the status. Its payload is the read data for an OK read, 0 for a read
that fails, and the request's payload for a write. ``ring_out_data`` is not defined while
``ring_out_valid`` is 0.

==============================================================  ======  ========================
Request                                                         Status  Effect
==============================================================  ======  ========================
read or write of a known register, completed                    OK      register read or written
unknown or unaligned address, or write to a read-only register  ERROR   none
core-domain register while the core domain is in reset          ERROR   none
core-domain register not completed within the 8 cycles          ERROR   none
any request while a core-domain access is outstanding           BUSY    none
==============================================================  ======  ========================

A core-domain access is outstanding from the cycle its header arrives until its response header
leaves, and longer only if it has not completed by then. With ``clk`` running and the core domain
out of reset, every core-domain access completes within the 8 cycles. A request whose header arrives
1 to 7 cycles after the header of a core-domain request therefore answers BUSY, and one arriving 8 or
more cycles after it is served. Only requests taken by the node are affected, and packets that pass
through never are.

Registers
---------

Counters are 32 bits, wrap, and reset to 0 with ``rst_n``. A request is counted before its response
leaves, so a counter can include a request that has not yet been answered.

==========  ==============  ======  ======  ===========================================================================
Address     Name            Access  Domain  Content
==========  ==============  ======  ======  ===========================================================================
0x000       ID              RO      ring    0x5155_0100
0x004       STATUS          RO      ring    [0] core domain in reset, [1] a sensor reading has arrived since ring reset
0x010       SENSOR_CODE     RO      ring    [11:0] last code, [23:16] count of readings (wraps), 0 after ring reset
0x014       SENSOR_CFG      RW      ring    [0] cfg_enable, [2:1] cfg_mode, [7:3] cfg_trim, reset 0
0x100       CLUSTER_ID      RW      core    [4:0] this cluster's identifier, reset 0
0x104       PUSH_COUNT      RO      core    completed pushes (OK local pushes of every kind, accepted remote pushes)
0x108       POP_COUNT       RO      core    completed pops (OK pops of every kind)
0x10C       PARK_COUNT      RO      core    requests parked
0x110       RETRY_COUNT     RO      core    RETRY responses
0x114       REFUSE_COUNT    RO      core    refused remote pushes
0x118       EVENT_COUNT     RO      core    event flits sent
0x11C       NET_DISCARDS    RO      core    discarded ``net_in`` flits
0x200 + 4q  QUEUE_COUNT[q]  RO      core    [6:0] entries in queue q (0 to 31)
==========  ==============  ======  ======  ===========================================================================

Unused register bits read as 0 and are ignored on writes. A replay that is served counts in
PUSH_COUNT or POP_COUNT, and a bounce counts nowhere.

Sensor
======

The thermal and droop sensor (``u_sensor``) is a hard macro inside the block, 30 x 30 um, with all pins
on its east side. It is supplied from its own VDDA net at 0.7 V.

==============  =====  ===  ==================================================================
Pin             Width  Dir  Timing
==============  =====  ===  ==================================================================
``clk_out``     1      out  free-running 20 MHz clock
``code``        12     out  changes 6 ns after a ``clk_out`` rising edge, valid for one period
``code_valid``  1      out  as ``code``, 1 for one period per reading
``cfg_enable``  1      in   sampled on the ``clk_out`` rising edge, setup 4 ns, hold 0
``cfg_mode``    2      in   as ``cfg_enable``
``cfg_trim``    5      in   as ``cfg_enable``
==============  =====  ===  ==================================================================

The configuration pins are driven from registers on ``sensor_clk`` that follow SENSOR_CFG. A written
value reaches the pins within 4 ``clk_out`` periods of the write, or within 8 periods of the end of a
ring reset when written just after it. While ``cfg_enable`` is 1 the sensor gives one reading per
period. Every reading is captured on ``sensor_clk`` and carried to the ring domain, where it updates
SENSOR_CODE and sets STATUS[1] at most 5 ``ring_clk`` cycles after the capturing edge. No reading is
lost.

For simulation, the sensor's model gives ``code`` = {``cfg_mode``, n[9:0]} XOR {7'b0, ``cfg_trim``},
where n counts readings from 0 since ``cfg_enable`` rose. While ``cfg_enable`` is 0, ``code_valid``
stays 0.

Resets
======

``rst_n`` resets the core domain and both network links. ``ring_rst_n`` resets the ring domain and
the sensor domain. Each is asserted asynchronously and released through a two-stage synchronizer in
its domain. Each reset must be held low for at least 100 ns (10 ``ring_clk`` cycles) with all clocks running, so
that the other domains see it and the crossing handshakes finish their reset exchange. Let edge E be the first rising edge of the domain's clock at which the reset input is 1.
The domain stays in reset through edge E+1. The first cycle out of reset (cycle 0) is the one that
ends at edge E+2, and a transfer in that cycle is accepted as in any other.

No port accepts a transfer while the logic behind it is in reset. ``req_ready`` falls as soon as
``rst_n`` falls, and no request, flit, credit pulse or ring word is taken at an edge at which the
domain's reset input is low or the domain is in reset. ``rsp_valid``, ``net_in_credit`` and
``net_out_valid`` (for ``rst_n``) and ``ring_out_valid`` (for ``ring_rst_n``) are 0 from the first
rising edge after the reset input falls until cycle 0. A response whose handshake completes at that
first edge counts as delivered.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Effect
     - First cycle after it ends
   * - ``rst_n`` alone
     - All queues empty, all waiter tables and response buffers cleared, requests and remote pushes in
       flight dropped without response or answer, pending events and answers dropped, CLUSTER_ID and
       counters 0, both credit counts 0. The ring and sensor run on. STATUS[0] reads 1, and
       core-domain registers answer ERROR.
     - ``req_ready`` is 1 and a request is accepted and decided on empty queues. ``net_in_credit``
       pulses in cycles 32 to 35. A ring access to a core-domain register answers ERROR until the ring
       side sees the release, within 3 ``ring_clk`` cycles of it, and OK with reset values after
       that.
   * - ``ring_rst_n`` alone
     - Ring words in flight dropped, SENSOR_CFG, SENSOR_CODE and STATUS[1] cleared, the sensor's
       configuration pins 0. Queues, core ports, network links and core-domain registers run on. A
       core-domain write that was crossing is done once or not at all, and no false access occurs.
     - A request taken in cycle 0 is answered 8 cycles later. A SENSOR_CFG write in cycle 0 answers OK
       and reaches the sensor as stated under `Sensor`_.

Scan
====

The unit has 20 scan chains. Chains 0 to 15 lie in the slices (slice k holds chains 2k and 2k+1),
chains 16 to 18 hold the other ``clk`` flops, and chain 19 holds the ``ring_clk`` flops and the
sensor-domain flops. No chain mixes clocks. Chain lengths are given with the netlist.

In scan_shift, ``test_mode`` and ``scan_en`` are 1, ``clk`` and ``ring_clk`` run at 10 ns, the
sensor-domain flops are clocked from ``ring_clk``, clock gates are open, the reset synchronizers pass
their inputs through, and ``rst_n`` and ``ring_rst_n`` are held at 1. Each chain shifts one bit per
rising edge of its clock from ``scan_in[i]`` to ``scan_out[i]``. In func, ``scan_in`` is ignored and
``scan_out`` is not defined.
