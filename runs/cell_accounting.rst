Cell accounting of both levels
==============================

The slice's layout holds 25,664 placed cells against 18,140 in its synthesized netlist, and the
top's 97,295 against 49,992. We account for the difference by role. ``scripts/cell_roles.tcl``
opens every saved stage of a level in order, with the stage's Liberty and constraints, and
counts the cells that each stage adds, removes or resizes against the stage before. The first
stage is compared with the synthesized netlist. ``make cell-accounting`` runs it on both levels
and writes ``accounting/slice.txt`` and ``accounting/top.txt`` under the build folder.

Build: the layout of ``a5edd67`` (rebuilt identically at ``d242e93``), read in place. The script
only reads the databases, so ``ACCOUNTING_FROM`` names the folder that holds them and ``BUILD``
the folder that takes the tables. Commands, with RELEASED the build folder of that layout and OUT
one of our own::

    make cell-accounting ACCOUNTING_FROM=RELEASED BUILD=OUT
    make cell-accounting-faults ACCOUNTING_FROM=RELEASED BUILD=OUT

The run took 46 s on four threads. Neither target is part of CI.

Roles
-----

- Taps, edge cells, tie cells, fillers and decaps are found by LEF class. A tap cell at the end
  of its row is an edge cell. The placed cells leave out fillers, decaps, taps, edge cells and
  macros, as the sign-off's placed-cell figure does, and the routed stages give exactly the
  README's 25,664 and 97,295.
- Clock buffers and clock gates are the cells reached from a clock's source in the SDC before a
  register or a block. The clock balance's delay chains are told from the tree by their names.
- Scan stitch gates (the AND in front of each top scan output) and port buffers are found by
  their connections. The repairs' own buffers look alike, so their instance prefixes tell which
  repair added them: ``hold``, ``load_slew``, ``max_length`` and ``wire``, ``rebuffer``,
  ``split`` and ``remap``.
- A hold buffer whose chain of buffers ends at a scan flop's SI holds a shift path. One whose
  chain starts at an input port or ends at an output port holds a port path. Every other hold
  buffer takes the worst hold path through it, in the mode of the stage that added it (shift at
  ``shift_hold``, the layout mode elsewhere): its clocks tell a crossing from a path between
  registers, and a path between registers that the functional mode does not time is held for
  the shift alone.
- Cells added by the top's hold ECO after detailed routing are ECO cells.

A cell that no rule gives a role, a missing database and a hold buffer on no timed path each stop
the script. A resize is any change of master, so threshold swaps and the scan swap count too.

Slice
-----

The slice grows by 7,524 placed cells. Hold buffers are 4,575 of them (60.8%), and 3,932 of
those hold shift hops that end at a scan flop's SI. Setup repair ends with 1,776 cells, 1,722 of
its buffers having come in during timing-driven global placement, and the clock tree adds 838
buffers. Each figure below is the change in placed cells at that stage.

==============================  ==============  ============
Slice, placed cells             Stage           ``a5edd67``
==============================  ==============  ============
registers                       synthesis       8,342
clock gates                     synthesis       80
logic                           synthesis       9,716
                                4_global        -21
                                5_place         -99
                                6_cts           -41
                                7_global_route  -18
tie cells                       synthesis       2
                                4_global        -1
                                5_place         +127
port buffers                    5_place         +362
clock buffers                   6_cts           +838
slew and load repair            5_place         +29
                                6_cts           -3
setup repair                    4_global        +1,722
                                5_place         +7
                                6_cts           +2
                                7_global_route  +45
hold, scan shift                6_cts           +131
                                7_global_route  +3,801
hold, port input                6_cts           +278
                                7_global_route  +169
hold, register to register      7_global_route  +196
placed cells                    9_route         25,664
routed to synthesized                           1.415
==============================  ==============  ============

Not placed: 2 SRAMs, 590 taps and 870 edge cells from the floorplan, and 13,869 fillers and 17,083
decaps from ``8_fill``. The lines of ``slice.txt`` with the largest groups::

    4_global         setup repair                      1,722        0        0
    6_cts            clock buffers                       838        0        0
    7_global_route   hold, scan shift                  3,801        0       53
    setup repair                           0     1,776     2,239       463     1,003
    hold, scan shift                       0     3,932     3,932         0        53
    placed cells                      18,140    25,664
    routed to synthesized: 1.415

Top
---

The top adds 47,303 placed cells. Hold buffers are 22,485 of them (47.5%), and 17,349 of those
hold shift hops that end at a scan flop's SI, in chains built at ``cts``, ``shift_hold`` and
``global_route``. Slew and load repairs are 14,655 (31.0%), after the design repair that follows
global route added 13,517. Setup repair keeps 7,175 of the 10,128 cells that it put in, 9,097 of
them buffers from timing-driven global placement. The clock network gains 1,196 buffers and 432
delay stages. 13 of those buffers are the global-route repair's, on two long wires into the
sensor clock mux. The seven shift-only buffers hold ``u_ring_client.cfg_toggle`` into the
sensor interface's first synchronizer stage, which shift clocks from ``ring_clk`` and the
functional mode times as a crossing. The hold ECO adds three cells and takes off 131 input hold
buffers, all of them judged port-input buffers here.

==============================  ==============  ============
Top, placed cells               Stage           ``a5edd67``
==============================  ==============  ============
registers                       synthesis       16,497
clock gates                     synthesis       96
logic                           synthesis       33,397
                                global_place    -166
                                cts             -52
                                global_route    -22
tie cells                       synthesis       2
                                place           +9
scan stitch gates               global_place    +20
port buffers                    place           +1,510
clock buffers                   cts             +1,183
                                global_route    +13
clock delay stages              cts             +432
long-net repeaters              place           +48
                                global_route    +10
slew and load repair            place           +1,323
                                cts             -1
                                global_route    +13,333
setup repair                    global_place    +9,097
                                place           -1,288
                                cts             +85
                                global_route    -719
hold, scan shift                cts             +4,951
                                shift_hold      +6,756
                                global_route    +5,642
hold, port input                cts             +1,819
                                shift_hold      +843
                                global_route    +1,434
                                route           -131
hold, register to register      cts             +44
                                shift_hold      +290
                                global_route    +578
hold, shift-only functional     shift_hold      +7
hold, output port               cts             +14
                                shift_hold      +121
                                global_route    +117
ECO cells                       route           +3
placed cells                    route           97,295
routed to synthesized                           1.946
==============================  ==============  ============

No hold buffer holds a clock crossing, since the SDC drops hold on every crossing. Not placed: 9
macros, 3,719 taps and 1,206 edge cells from ``pdn``, and 50,945 fillers and 139,033 decaps, of
which the ECO's own filler pass placed 4 and 29 more. The scan swap at ``scan`` resized 16,491
registers, and the stages after it resized synthesized logic cells 16,739 times in all (a cell
resized at two stages counts twice). The lines of ``top.txt`` with the
largest groups::

    global_place     setup repair                      9,097        0        0
    cts              hold, scan shift                  4,951        0        0
    shift_hold       hold, scan shift                  6,756        0    1,179
    global_route     slew and load repair             13,517      184      851
    global_route     hold, scan shift                  5,642        0    2,881
    slew and load repair                   0    14,655    14,840       185     1,788
    setup repair                           0     7,175    10,128     2,953    13,592
    hold, scan shift                       0    17,349    17,349         0     4,060
    hold, port input                       0     3,965     4,127       162       218
    placed cells                      49,992    97,295
    routed to synthesized: 1.946

Faults
------

``make cell-accounting-faults`` runs the slice's stages from two folders that link the released
databases: one lacks ``6_cts.odb``, and in the other ``3_pdn.odb`` is a copy with an unconnected
buffer of no repair's name (``tests/cases/slice_spare_cell.tcl``). Both runs must fail, and their
logs must name the fault::

    missing: caught: cell roles: missing OUT/accounting/faults/missing/6_cts.odb
    spare: caught: cell roles: 3_pdn: no role for spare_buffer (BUFx2_ASAP7_75t_R)

Not checked
-----------

- The repairs' roles rest on their instance prefixes and the delay stages on the clock
  balance's names. The script checks only that every added cell meets a rule and that a hold
  buffer is a buffer, so a repair that reused a prefix would be filed under it.
- Held paths are judged once, at SS on placement estimates, in the stage that added the buffer.
  Later resizing and routing are not judged again. A chain that ends at an SI and at a data pin
  counts as shift.
- The crossing row and the stop on a hold buffer with no timed path were not exercised by a
  fault case, because this build has neither.
- Cells are matched by name between stages, so a name that a stage freed and gave to a new cell
  would count as a resize.
- The sign-off was not run again. Its placed-cell figures are the ones recorded for
  ``signoff_final`` and ``top_hold_surplus``.
