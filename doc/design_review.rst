=========================
Bobolink-QU design review
=========================

The plan was reviewed before any design work by reviewers who had no part in it and read only the
requirements and the plan. They worked concrete cases through it and reported faults that they could
show. Rows R1 to R11 are that review. Rows S1 to S6 are cases from a second pass over the plan, with
the way this design handles each, and row S7 is a case found by reasoning beside the protocol models.
Every fix is now part of the Bobolink-QU plan and the Bobolink-QU interface. The ``make model-plan``
variants named below put the superseded rule back and must fail.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Queue 5 empty. Core 7 pushes into a slot of slice 0 in cycle t and core 0 pops it in t+1. Push
       data waited in the port for the grant, so the write reached the SRAM after the read, and the pop
       returned the old word.
     - serious
     - Push data travels to the centre with its request. The write then takes the same stages as a
       read command and lands before any later read of its slot.
     - bench run back_to_back (both far ends, both orders), an assertion in the slice that no read
       meets a pending write of its row, Murphi pipeline model (variant pipeline-write)
   * - R2
     - Two pops parked on empty queue 4 in two slices. Waking on a change of state wakes one on the
       first push, and the second push raises no change, so the other sleeps beside an entry. Waking
       every waiter instead gives 128 replays per push and cuts a streaming consumer to 7.5 Gb/s.
     - serious
     - Tickets per queue and direction at the sequencer, and a wake for exactly one parked request per
       entry or free slot, oldest first (see S1 for the wake rule).
     - bench run park_wake, bench run workload (many warps parked on other queues, 60.0 Gb/s each way
       measured), Murphi message model
   * - R3
     - Warp 12 pushes A, then B, to a full queue. A parks beside a pop, B takes the freed slot in the
       next cycle, and the consumer gets B before A. A try-pop polling every cycle starves a woken
       waiter. A pop that parks in the cycle of a push to its queue is never woken.
     - serious
     - A new request on a queue and direction with parked or woken requests parks behind them, and a
       try answers FULL or EMPTY. A request that parks in the cycle of a grant on its queue is woken
       from the queue's state.
     - bench run ordering, bench run park_wake, Murphi pipeline model
   * - R4
     - WAITERS = 32 and 32 warps of core 2 parked on a pop of empty queue 7. The port accepted only
       with waiter room for every request in flight, so core 2's own producer could never push.
     - serious
     - Acceptance never waits on waiter room. A request is marked as allowed to park only while room
       is reserved for it, and an unmarked request that must park answers RETRY.
     - bench run retry_room, bench run workload at the smallest WAITERS with the tables nearly full
   * - R5
     - Remote push P1 to full queue 3 waits at the ingress head. P2 behind it would push queue 9, on
       which queue 3's only consumer is parked. P1, P2 and the consumer wait on each other, and the
       held credits stop the link.
     - serious
     - A remote push that finds its queue full, or pushes held back, is refused and its credits are
       returned. The ingress never waits on a queue.
     - bench run remote
   * - R6
     - Queues holding zero or one entry change full or empty state twice per cycle, against one flit
       per cycle. An event FIFO fills, and the notifier must stall the sequencer or drop events.
     - serious
     - One pending bit per queue, and each event flit carries the queue's present state.
     - bench run events (credits withheld, last flit per queue equals the final state), bench run
       workload
   * - R7
     - ``rst_n`` alone cleared the ingress while the partner kept its credits, and the output counter
       reset to full while the receiver held flits. ``ring_rst_n`` alone cleared one half of a toggle
       handshake, and the core side wrote address 0 with data 0.
     - serious
     - ``rst_n`` resets both links and the partner resets with it. Both credit counts start at 0 and
       each receiver grants its depth after reset. Each handshake is reset from both domains' resets,
       and core-domain registers answer ERROR while the core domain is in reset.
     - bench run resets (each reset alone in mid-traffic, an access in the first cycle after each
       reset on every port)
   * - R8
     - Scaled from known ASAP7 blocks, the SRAMs alone take 1.3 to 1.6% at the top with point-fed
       bumps, leaving almost nothing of the top's 1.7%, while a slice's grid needed about 0.2% of its
       0.8%.
     - serious
     - The limit is split as 0.5% in a slice and 2.0% at the top, at SS, and each bump feeds the M9
       straps over its pad footprint.
     - signoff ir at both levels, with the bump map of the integration notes
   * - R9
     - The size check allows 1.5 times the cells figure, so 36,000 admits 54,000 synthesized cells,
       which the outline could not hold.
     - not adopted
     - The figure is a ceiling of twice each level's estimate on purpose, because synthesis settings
       alone move the count by half. Size is held by setting WAITERS after the first synthesis and
       reporting each level against 18,000 cells. The outline is fixed at RTL freeze from the
       measured area.
     - first synthesis: the slice has 14,494 cells at ``WAITERS`` = 64, so ``WAITERS`` is 80
       (17,925). The top has 46,476 after its storage was reworked, under the check's 54,000.
   * - R10
     - M7 is vertical in ASAP7, so it cannot carry the crossbars east-west over the sensor. Only M4 and
       M6 run east-west, and M4 has about 23 um below the keep-out.
     - minor
     - M6 over the sensor, M4 below it, and M7 only for north-south hops.
     - global-route guides of the placed top: over the keep-out mostly M6, beneath it mostly M4
   * - R11
     - The clock trunk was balanced to the slices' clock pins. Each slice adds its own insertion delay
       after the pin, so top-to-slice paths lose that much hold at FF, and slice-to-top paths as much
       setup, in all eight placements.
     - minor
     - Each slice is tapped earlier by the clock latency of its own timing view.
     - flat timing run at SS and FF in both modes
   * - S1
     - Queue 5 empty, pop P1 parked. Push A wakes P1 and push B, a cycle later, wakes nobody. New pop
       P2 parks behind the unserved P1, P1 takes A, and P2 sleeps beside B for ever. The mirror case
       leaves a push parked beside free slots.
     - serious
     - Wake on state: the sequencer wakes the oldest parked pop whenever the queue holds more entries
       than woken, unserved pops, including one that has just parked. Pushes are woken on free slots
       in the same way.
     - bench run park_wake (this sequence and its mirror), Murphi message and pipeline models
       (variants messages-wake, pipeline-wake)
   * - S2
     - Core 2 holds ``rsp_ready`` low with one free response entry. Its pop is granted against that
       entry and its push a cycle later without a check. The push status reaches the port first, and
       the pop data finds no room after the head pointer has moved.
     - serious
     - The centre takes a response credit for every grant, whatever the request or outcome. The port
       returns it when the response leaves or the result is a park or a bounce.
     - bench run ordering (mixed pushes and pops with ``rsp_ready`` held low), Murphi models
       (variants messages-credit, pipeline-credit)
   * - S3
     - Pops P0 (core 0, ticket 0) and P1 (core 7, ticket 1) parked on one queue. Pushes A and B wake
       both. Core 0's response buffer is full, P1 is granted first and takes A, and P0 later takes B.
     - serious
     - A replay is granted only when its ticket is the queue's and direction's serve ticket. Any other
       replay is bounced with no state change and presented again, and other requests pass it.
     - bench run ordering (this case and its push mirror), Murphi models (variants messages-order,
       pipeline-order)
   * - S4
     - Buffer depth 4. The ingress leaves reset in cycle 3 and grants its credits in cycles 3 to 6,
       while the partner leaves reset in cycle 7 and loses all four. A skew of one cycle loses one
       credit until the next reset.
     - serious
     - Each receiver grants its depth 32 cycles after its reset ends, one credit per cycle. The
       partners' reset releases must lie within 16 cycles of each other.
     - bench run resets (partner released up to 16 cycles before and after), bench run remote
   * - S5
     - ``ring_rst_n`` alone falls inside the setup window of a ``clk`` edge. One flop of the core-side
       toggle receiver resets and the other does not, and the running core domain takes a register
       access that nobody sent.
     - serious
     - Every foreign reset reaches a domain's handshake flops through that domain's own synchronizer,
       which synchronizes assertion as well as release. The source holds its toggle until the
       receiving side is in reset, and starts no transfer until that side is out of reset.
     - bench run resets (no register changes without a request), the clock-domain crossing check of
       sign-off
   * - S6
     - Queue 5 full and no ``net_out`` credit. Remote pushes to queue 5 keep arriving and each needs a
       refusal flit. Refusals cannot be merged, so their storage overflows, or, if the ingress holds
       its credits instead, two clusters can block each other for ever.
     - serious
     - Every remote push is answered, accepted or refused, and each other cluster may have one
       unanswered push. Answers wait in a store with one pending bit and one outcome bit per source
       cluster, so the ingress drains without output credit.
     - bench run remote (all 17 sources refused while credits are withheld), bench run events
   * - S7
     - Queues X and Y. Port A holds a woken pop of X with X's serve ticket and a woken pop of Y that
       must bounce. Port B holds the mirror. If each waiter table always presents its lowest woken
       entry, both present only replays that bounce, for ever.
     - serious
     - The waiter table presents its woken entries round robin, so a bounced entry waits behind the
       table's other woken entries.
     - not yet covered: the models have one queue and one entry a core, and a model with two of each
       does not fit the five-minute run

All twelve bench runs pass in release 1.0's sign-off, so rows R7, S4 and S5 are covered by the
bench run resets as stated.

Late change 1
=============

The plan for SENSOR_PEAK, made as an ECO on release 1.0's routed top (Bobolink-QU architecture,
Late change 1), got the same review. Rows L1 to L3 are serious and each has a test or run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - To change in the same ring cycle as SENSOR_CODE, the peak's next state compares
       ``sensor_code`` itself, a ``sensor_clk`` word. The peak flops then become a new endpoint of the
       sensor crossing, which lists only ``last_code``, and the comparator sits on an unqualified
       word under the 1 ns bound in the sensor bay.
     - serious
     - The peak is updated from ``last_code`` one ring cycle later, and a reading that lands at the
       edge of a clearing read is the first of the new interval.
     - the crossings check of ``bobolink_qu_eco1`` with the crossing list of ``bobolink_qu``
       unchanged, bench run sensor_peak (reads that meet a reading in the same cycle, counts that
       must add up) and its fault cases eco1_peak_update_lost and eco1_peak_update_twice
   * - L2
     - The copied cones carry no wire buffers, so a net from the sensor bay to the west end breaks an
       x1 flop's 46 fF limit at SS. A new flop spliced into the ``ring_clk`` chain gets a hop across
       the sensor clock mux's late branch, and a hold repair in func alone leaves shift hold failing
       at FF.
     - serious
     - After placement the ECO runs design repair at SS, then hold repair at FF in func and in
       scan_shift, then extraction, the top's timing and flat timing. Each released input of a cone
       enters through a feed buffer of its own, so that repair can work on new nets alone.
     - the ECO's sign-off (slack and electrical in both modes) and flat timing of the ECO top; the
       ECO record lists the buffers that the repairs added
   * - L3
     - The fill stage fills every row before routing, so the routed top has no free sites. Once
       fillers are removed, a [frozen] placement counts every removed cell, and clock_tree counts each
       new flop as an added sink.
     - serious
     - Fillers are removed only around the new cells and put back after. [frozen] keeps ports, pins,
       pin order, outline, placement and the clock tree, with a generated except list for the removed
       gates, the new registers and the spare flops.
     - the frozen check of ``bobolink_qu_eco1``, with cells added, removed and moved and nets routed
       again in the ECO record
   * - L4
     - A read of 0x018 changes from ERROR to OK, so the response status bits change too.
     - minor
     - The cones of the status bits are copied with those of the read data.
     - bench runs ring_sensor and resets (0x018 read OK, before and after ring reset), fault case
       eco1_peak_read_error
   * - L5
     - With one reading every 50 ns and a read every 300 us, an 8-bit count always saturates.
     - minor
     - The count is 16 bits ([31:16]) and saturates at 65,535.
     - bench run sensor_peak (65,600 readings with ``clk`` stopped), fault cases eco1_peak_count_wraps
       and eco1_peak_frozen_at_saturation
   * - L6
     - The sensor model's code carries ``cfg_mode`` in its top bits, so a peak spans a configuration
       change.
     - minor
     - A SENSOR_CFG write does not clear the peak, and software reads it once to start afresh.
     - bench run sensor_peak (three configurations in one interval), fault case
       eco1_peak_cfg_write_clears

Speed grade 1.0 GHz
===================

The plan for release 2.0, release 1.1's function built afresh at 1.0 ns (Bobolink-QU plan, Speed
grade 1.0 GHz), got the same review. Rows G1 to G3 are serious and each has a test or run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - A grade change adds a clock-tree setting to a shared script with its default at the grade's
       value. Release 1.0's slice and top change, and release 1.1's with them, while CI builds only
       the grade's slice up to global placement and the sign-off builds two of the five
       configurations.
     - serious
     - Every grade setting is off by default. ``make signoff`` rebuilds and signs off all five
       configurations and compares the three released routed DEFs with the digests of
       ``runs/release.sha256``. CI takes the released slice through global placement and compares
       its DEF with a digest there too.
     - ``make release-digests`` and ``release-digests-fault`` in ``make signoff``, CI step
       ``released-slice-global-fault`` (a moved core period fails naming the placed DEF), run
       records ``release_digests`` and the release run of release 2.0
   * - G2
     - Release 1.0's top route leaves three M6 spacing markers between VDD and slices 0, 4 and 6, and
       release 1.1 keeps them. The sign-off leaves spacing between supply wires to its sampled DRC,
       so they pass unjudged, while the documents claimed no markers.
     - serious
     - The documents of releases 1.0 and 1.1 list the markers with their places. The grade's top
       cuts its M5 and M6 straps back 0.2 um from every slice, where the grid generator ran them in.
     - the grade's route and hold ECO reports, 0 markers each (run record
       ``grade_1000_implementation``)
   * - G3
     - Releases 1.1 and 2.0 share one RTL and bench, and the workload prints 64 / ``period_ns``
       Gb/s, so one bench run either fails the grade's 64 Gb/s or passes release 1.1 on a figure
       its clock never reaches.
     - serious
     - The bench runs at each period whose goals read it, and coverage and mutants run once for each
       distinct RTL.
     - CI steps ``bench-eco1`` (60.0 Gb/s) and ``bench-1000`` (64.0 Gb/s), both figures printed in
       the CI log
   * - G4
     - CI ran the early checks on the grade's slice only, though the grade's top changes its
       constraints, grid and spares.
     - minor
     - Early checks of every level, the grade's top included.
     - CI step ``early-ci-1000``
   * - G5
     - Faster cells shorten minimum paths at FF, and hold buffers could pass 5% of a level's placed
       cells (release 1.0's top has 2,891 of 63,421, 4.6%).
     - minor
     - Faster cells only on failing setup paths (none were needed), hold repaired with the kit's
       hold cells, and the port-input group set by the insertion, which stays.
     - cell accounting of the grade by role: top 2,594 of 64,190 (4.0%), slice 851 of 21,735 (3.9%)

Late change 2
=============

The plan for release 2.1, NET_CONTROL as a metal-only ECO on release 2.0's routed top (Bobolink-QU
plan, Late change 2), got the same review. All five rows are serious and each has a test or run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - A hold that resets to 0 lets a push before software's first ring write send an event with
       CLUSTER_ID 0, and no software order can close that window, since the register cannot be
       written in reset.
     - serious
     - EVENT_HOLD is set by ``rst_n``, synchronously. Software that does not know NET_CONTROL gets
       no event flits, and the interface specification and the integration notes say so.
     - bench runs ``hold_reset`` and ``hold_waiting`` (a push in the first cycles after reset, one
       merged event per queue after the release), the four-state reset run of the ECO top
       (``make eco2-four-state``)
   * - E2
     - The ring side decodes 0x100 to 0x11C as counters and permits writes only at 0x014 and 0x100,
       so 0x120 answers ERROR and never reaches the core side. Once it does, requests 1 to 7 ring
       cycles later answer BUSY.
     - serious
     - The ring side takes exactly 0x120 as a core-domain access for reads and writes. Release
       2.1 equals release 2.0 after the release of the hold except for 0x120 and the BUSY answers
       after it.
     - bench runs ``net_control_regs`` (0x120, 0x100, 0x11C, 0x124) and ``net_control_busy``
   * - E3
     - The west spares lie among clock-gated stores. On a gated leaf the set in reset and the
       writes are lost, and scan shift hides it. A flop out of scan fails the floorplan check.
     - serious
     - The flop's clock joins the leaf of the CLUSTER_ID register, which has only buffers above it.
       It joins chain 16 through SI, SE and QN; the chain grows to 5,363 flops and turns inverting.
     - the frozen check's ``except`` entry naming ``spare_2_38``, ``make eco2-check-route`` and
       ``eco2-scan-shift``, bench run ``net_control_quiet`` (a write with no request in flight)
   * - E4
     - The router lays again every net an edit touches, so M7 shapes of a touched net would be
       lost, and a whole clock leaf laid again shifts every sink on it.
     - serious
     - Every untouched net is held as special wiring while the touched nets are routed on M2 to
       M6, and their wiring is spliced into release 2.0's DEF. M7 and above never change.
     - the frozen check (layers V6 to M9, 57 nets rerouted), ``make eco2-masks`` (M1 to M6 and V1
       to V5 change), the hold of the leaf's sinks in run record ``eco2_event_hold``
   * - E5
     - EVENT_HOLD must reach the send decision and EVENT_WAITING the read data, each a single-cycle
       path over 100 to 150 um with repeaters only at the spare clusters, and neither was budgeted.
     - serious
     - Both were budgeted on release 2.0's database before the edit, with inverters of the
       clusters between as repeaters. Both fit in a cycle, so neither is registered.
     - ``make eco2-paths`` (setup at SS +47.5 and +32.8 ps), flat timing of the ECO top in both
       modes at SS and FF

Power recovery at 1.0 GHz
=========================

The plan for release 2.2, release 2.1's function built afresh for at most 161 mW on the workload at
SS (Bobolink-QU plan, Power recovery at 1.0 GHz), got the same review. All five rows are serious and
each has a test or run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - The released slice's figure (20.0 mW) was taken inside release 1.1's top RTL and bench, so
       the baseline mixes two workloads, and data held at the top would never show in a slice
       figure taken with the old top.
     - serious
     - Release 2.1 is measured again with its slice inside release 2.1's top RTL and bench
       (``qu_slice_1000_r21``, and ``bobolink_qu_1000_eco2_r21`` bound to it). Release 2.2's slice
       runs inside release 2.2's top RTL, and its run is repeated whenever that RTL changes. The
       goal stays at 161 mW.
     - run record ``power_recovery`` (baseline table with both slice runs and their sources)
   * - P2
     - The configuration could choose the power run and its window, and a top run whose slice
       report does not match counts no slice power.
     - serious
     - The locked limits fix ``test=workload`` from 0 ns. Neither lp configuration sets a window,
       and a top figure is quoted only beside the ``levels`` line of the same run.
     - ``signoff lock``, the lp configurations, run record ``power_recovery``
   * - P3
     - Gating or holding the registers that capture the core and network inputs puts a port on a
       clock gate's enable or a hold multiplexer, on the paths that set the worst slack.
     - serious
     - No port-capture register changes. The only new clock gates sit in front of the register
       files' clock pins, enabled by the slot store's registered enables, a whole cycle ahead.
     - ``make lp-slice-final-timing``, flat timing of release 2.2, and the port registers' spread
       at SS in run record ``power_recovery``
   * - P4
     - CI compared only the released slice's placed DEF, so a shared clock-tree, hold or recovery
       script could change earlier releases' routed DEFs unseen.
     - serious
     - ``make stage-guard`` compares, for every stage of releases 1.0 to 2.1, the command, the
       settings it receives and the digests of the files it reads with ``runs/stage_inputs.txt``,
       which is renewed only once the routed DEFs are rebuilt equal.
     - ``make stage-guard`` and ``make stage-guard-fault`` (three planted changes) in CI
   * - P5
     - A release run that signs off only the new configurations leaves releases 2.0 and 2.1
       unchecked against a shared configuration or view that release 2.2 edits.
     - serious
     - ``make signoff`` signs off all eight configurations, each slice before its tops, from one
       kept build, with each check's time recorded.
     - the release run's record
