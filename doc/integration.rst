=============================
Bobolink-QU integration notes
=============================

Bobolink-QU is a hard block of 733.104 x 183.60 um on ASAP7. Its wide ports lie on the south edge,
where the cluster crossbar abuts it, and its clock, reset, ring and scan pins on the west edge.
Eight ``qu_slice`` macros sit in a row above a shared spine, with the thermal and droop sensor in a
bay between slices 3 and 4. The ports, their timing and their protocols are given in the
Bobolink-QU interface. These notes give what the chip needs to place the block, feed it and time it.

Unless a row says otherwise, figures come from the layout of ``74dd4e1``, from ``make handoff`` on
that build or from the sign-off run records named beside them. ``make handoff`` writes the timing
figures again with the views.

Outline and pins
================

The abstract is 733.104 x 183.60 um with its origin at the south-west corner, and is placed R0. It
obstructs M1 to M9 over the whole outline, so the chip routes nothing over the block. The block's
supplies enter on its M9 straps from the bumps above it (see `Power and bumps`_).

=====  =====  =========  ==============  ===================================
Edge   Pins   Layers     Order           Pitch
=====  =====  =========  ==============  ===================================
south  1,484  M3 and M5  west to east    0.47 um (cores), 0.45 um (network)
west   112    M4 and M6  south to north  0.39 um up to 29 um, 3.46 um above
=====  =====  =========  ==============  ===================================

The layers alternate pin by pin along each edge. On the south edge the groups follow each other from
west to east:

=====  =====================================  =====  ======================
Group  Ports                                  Pins   Beneath
=====  =====================================  =====  ======================
1      core 0                                 169    slice 0
2      core 1                                 169    slice 1
3      core 2                                 169    slice 2
4      core 3                                 169    slice 3
5      network (``net_in_*``, ``net_out_*``)  132    the sensor bay, 60 um
6      core 4                                 169    slice 4
7      core 5                                 169    slice 5
8      core 6                                 169    slice 6
9      core 7                                 169    slice 7
=====  =====================================  =====  ======================

Within a core group the order is that of the interface's core port table, from ``req_valid`` to
``rsp_data``, and within the network group that of its network table, each bus with bit 0 first. A
core group is spread evenly over its slice's 78.6 um.

The west edge carries, from south to north, ``ring_in_valid``, ``ring_in_data``, ``ring_rst_n``,
``ring_clk``, ``clk``, ``ring_out_valid`` and ``ring_out_data`` between 2 and 29 um, then ``rst_n``,
``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` from 32.7 um up.

``make handoff`` runs the floorplan check on the abstract, which holds its pins to these tables as
it does the placed top. The abstract gives every pin's shape.

Sensor keep-out
---------------

The sensor's body lies at (351.504, 60.032) to (381.504, 90.032) um, its centre 16.8 um from the
block's centre. Its keep-out is the body with a 5 um halo, (346.504, 55.032) to (386.504, 95.032)
um, and holds no cell and no M1 to M5 wire of the block (``make top-check-route``). The chip adds
nothing over the block in any case, since the abstract blocks every layer. The two VDDA bumps of the
bump map stand over the sensor.

Power and bumps
===============

The block has two supplies. VDD (0.7 V nominal, signed off at 0.63 V) feeds the logic and the SRAMs,
and VDDA (0.7 V) feeds only the sensor. VSS is common to both.

We assume that the die's bump map gives the following over the block, with the origin at its
south-west corner:

- VDD and VSS bumps on a 50 um grid at x = 25, 75, ..., 725 um and y = 25, 75, 125, 175 um,
  alternating between VDD and VSS along each row and column, 29 of each.
- Two VDDA bumps at the sensor, on the grid sites (375, 25) and (375, 75) um, whose pads both cover
  the VDDA strap along the sensor's east edge.
- Each bump feeds the M9 straps of its net under its pad footprint (taken as 20 x 20 um), at three
  points along each strap.

``scripts/bump_sources.tcl`` writes these feed points from the top's power grid into
``signoff/bobolink_qu.bumps.toml``, which the sign-off reads, and ``make bump-sources`` checks that
the committed list matches the grid. The static IR drop on this map is 1.50% on VDD, 1.87% on VSS
and 0.12% on VDDA at the top, with every slice drawing its own run's current (run record
``closure_rework``), and 0.27% inside a slice, within the 2.5% that both levels share. A different bump map must be checked
again at both levels.

The supply currents are averages over the sign-off's workload at SS:

============  ==========================================  =======  ===========  ==================================
Supply        Load                                        Power    Current      Run
============  ==========================================  =======  ===========  ==================================
VDD           top logic                                   17.3 mW  24.7 mA      ``closure_rework``
VDD           one slice, its two register files included  18.8 mW  26.9 mA      ``closure_rework``
VDD           the whole block                             168 mW   240 mA       ``closure_rework``
VDDA          sensor                                      0.84 mW  1.2 mA       sensor datasheet (assumed)
============  ==========================================  =======  ===========  ==================================

The top's sign-off power of 168.8 mW counts each slice at its own run's 18.8 mW and includes the
sensor's 0.84 mW, which the VDD rows leave out.
Currents are taken at 0.7 V.

Clocks and resets
=================

The cluster must provide:

==============  ==================================================================================
Input           Requirement
==============  ==================================================================================
``clk``         937.5 MHz (1.0666 ns) in func and 100 MHz in scan_shift, jitter within 32 ps of
                setup and 8 ps of hold uncertainty
``ring_clk``    100 MHz, asynchronous to ``clk``
``rst_n``       active low, asserted and released at any time while no remote push to the unit is
                unanswered (interface specification, Network links), held low for at least 100 ns
``ring_rst_n``  active low, asserted and released at any time, held low for at least 100 ns
``test_mode``   0 in func, 1 in scan_shift, constant within a mode
``scan_en``     0 in func, 1 in scan_shift
==============  ==================================================================================

Both resets are asserted asynchronously and released through synchronizers inside the block, and
either may be applied alone, with all clocks running while it is low. In scan_shift both must be
held at 1. The sensor's 20 MHz clock is generated inside the block and needs nothing from the cluster.

Clock insertion delay
---------------------

The block's registers see ``clk`` and ``ring_clk`` late by the insertion delay of its own trees,
the slices' included. The chip's clock tree must take the block's clock pins early by that much,
so that the block's registers are balanced with the chip's. The timing models give it as their
clock-tree paths, at zero input slew:

======  ====================  ====================
Corner  ``clk``, min to max   ``ring_clk``
======  ====================  ====================
SS      651 to 717 ps         92 to 103 ps
TT      477 to 527 ps         66 to 73 ps
FF      373 to 417 ps         51 to 57 ps
======  ====================  ====================

These are the rising-edge values of ``min_clock_tree_path`` and ``max_clock_tree_path`` in
``bobolink_qu_SS.lib``, ``_TT`` and ``_FF`` from ``make handoff``. The models were written without
the BUFx2 driver that the block's own constraints put on every input, the clocks included, so the
sign-off's clock arrival figures are not comparable with them.

Port budgets
============

The budgets of the interface (430 ps on the core ports, 580 ps on the network ports, 5 ns on the
ring ports) are input and output delays counted from the mean clock arrival at the block's
registers, which a chip whose tree is balanced as above shares with its own registers. The
constraints take one register as the reference, the one whose arrival lies nearest the mean at all
three corners. The written constraints of ``make handoff`` name that register
(``-reference_pin``). In scan_shift every port has 4 ns of the 10 ns cycle.

The block was closed with these budgets and 5% OCV on cells and wires. Its worst slack at sign-off
is +52.5 ps of setup (func, SS) and +6.3 ps of hold (FF, both modes), run record
``closure_rework``. Read alone by the open timer on the routed top, the written constraints of
``make handoff`` give:

==========  ===========  ==========
Mode        Setup, SS    Hold, FF
==========  ===========  ==========
func        +39.9 ps     +7.0 ps
scan_shift  +723.5 ps    +8.0 ps
==========  ===========  ==========

The flow's own final timing (``make top-final-timing``), which picks the reference register at each
corner, gives +39.8 and +7.0 ps in func and +707.9 and +8.1 ps in scan_shift. The written files
fix one register for all three corners, which moves the figures of the ports by a few picoseconds.

Using the timing models
=======================

The models were written one corner a session, in func, without port drivers. Their setup and hold
arcs already hold the block's 5% OCV derate, but their clock-to-output arcs do not. The chip must
therefore derate the model's cell delays as it does its own cells' (5% late and early, as in the
block), and must not derate its timing checks again. Without that derate the models' clock-to-output
times miss the routed top's by about the derate itself, far beyond what the comparison below allows.

``make handoff`` compares each model, read in the open timer, with the routed top's own timing in
the layout tool that wrote it (``scripts/model_timing.tcl``, ``scripts/compare_model.py``), on the
worst input and output of each core port, the network and the ring, for setup, hold and the longest
and shortest clock-to-output. Every figure must agree within 2 ps or 2%, whichever is larger. On
the layout of ``74dd4e1`` all 80 figures agree.

The open timer reads the routed top itself a little differently. ``make model-timing-open``
compares the models with the open timer's own figures of the routed top, and 74 of the 80 agree.
The six that do not are the setup of ``rsp_ready`` on cores 1, 2, 3 and 6 at SS and on cores 1 and
2 at FF, where the model asks for 3.2 to 7.3 ps more than the open timer finds (limits 2.7 to
5.0 ps), since the layout tool times these paths that much slower (``core2_rsp_ready`` to
``u_port2.credits_owed[2]``: 80.3 ps of slack at SS against 88.7 ps). The models err on the safe
side there. ``make
model-timing-fault`` shows that a model with one arc 5% slower fails the comparison.

Scan chains
===========

The block has 20 chains. Each shifts one bit per rising edge of its clock, from ``scan_in[i]`` to
``scan_out[i]``, in scan_shift:

=========  ============================  ============  ==========  =========
Chains     Flops                         Clock         Length      Polarity
=========  ============================  ============  ==========  =========
0 to 15    slice ``k``: 2k and 2k+1      ``clk``       4,171 each  inverting
16 to 18   top core-domain flops         ``clk``       5,362 each  straight
19         ring and sensor-domain flops  ``ring_clk``  405         inverting
=========  ============================  ============  ==========  =========

The lengths and polarities are those that ``make scan-shift-top`` measured on the routed top. A full
load takes 5,362 shifts, 53.6 us at 10 ns. The reset synchronizers are not on a chain.

Slice budgets
=============

Each slice was closed against its own budgets, counted from its mean clock arrival, and one slice
netlist must meet them in all eight placements:

===============================  ==================================
Ports                            Budget outside the slice
===============================  ==================================
``park_*`` inputs                0.55 ns (52% of the cycle)
every other data input           0.693 ns (65%)
every output                     0.693 ns (65%)
scan and test ports              0.693 ns in func, 4 ns in scan_shift
===============================  ==================================

Flat timing of the routed top with the eight slice netlists on their own parasitics (``make
flat-timing``, delivered by ``make handoff``) gives at the slice boundaries at least +39.7 ps of
setup (func, SS, slice 0) and +24.5 ps of hold (scan_shift, FF, slice 0). The whole design's worst
setup is +33.0 ps (func, SS) and its worst hold +7.0 ps (func, FF).

Hand-off views
==============

``make handoff`` builds the views of release 1.1 (see `Release 1.1`_) from a clean checkout
(running the flow where needed) into ``build/handoff/``, or into the folder that ``HANDOFF`` names.
``make handoff-1.0`` builds those of release 1.0 into ``build/handoff_1.0/`` with the same checks,
and ``make handoff-2.0`` those of the speed grade (see `Release 2.0`_).
Each folder has a ``MANIFEST`` that names the release and gives each file's content, level, corner
and md5:

===========================  ===================================================================
View                         Content
===========================  ===================================================================
GDS                          the block's layout, with all eight slices merged
LEF                          the block's abstract
Liberty                      the block's timing models at SS (0.63 V, 100 C), TT and FF
netlist                      the routed Verilog netlists of the top and of ``qu_slice``
SPEF                         the extracted parasitics of the top and of ``qu_slice``, one file
                             each, since the kit has one set of extraction rules for all corners
SDC                          the block's constraints in func and in scan_shift
slice budgets                the slice's constraints and its timing models at SS, TT and FF,
                             with the flat timing of both modes at SS and FF
sensor                       the sensor's abstract, timing models at SS, TT and FF, simulation
                             model and stub
model comparison             the comparison of the models with the routed top
===========================  ===================================================================

The target checks the views before it copies them. The GDS must hold eight placements of the slice,
each with its layout, and only the sensor and the register file may stay empty cells. The abstract's
pins must pass the floorplan check. The constraints are written whole from a timing session of the
routed top, with every budget set against its reference register, so that they read in any timer
without the sign-off's installation. The open timer must read each file with every line applied and
no negative slack at SS and FF. The written constraints keep the BUFx2 drivers on the inputs, which
the kit's libraries of each corner provide. The slice's own constraints still source the sign-off's
helper for their reference register, and serve only as the record of the slice budgets. ``make
handoff-faults`` runs each of these checks on a broken input, which it must fail.

The top's GDS of both releases holds three M6 Metal Spacing markers of the router's own check,
between the top's VDD and slices 0, 4 and 6 (``u_slice0``, ``u_slice4``, ``u_slice6``), at (46.01,
175.18), (402.95, 132.04) and (607.61, 175.18) um. The sign-off's DRC checks a sample of windows and
did not judge them, so a full DRC of the chip will report them.

Estimates
=========

These figures rest on models and views that we wrote or that the kit gives at one corner only:

- The sensor's abstract, its SS, TT and FF timing views and its current (1.2 mA) follow its
  datasheet, which gives one figure for every corner. Its views therefore count as typical only
  and carry twice the OCV derate, and every timing figure through the sensor is an estimate.
- The register file (``fakeregfile_128x64``) has a typical Liberty view only, so its delays carry
  twice the OCV derate and its hold time stands unchanged at FF. Its power comes from that view, so
  the slice's share of the VDD current is an estimate too. It ships no layout and stays an empty
  cell in the GDS.
- The IR-drop figures hold only for the assumed bump map above.

Release 1.1
===========

Release 1.1 is release 1.0 with late change 1, which adds one register to the ring client. We made
it as an ECO on release 1.0's routed top, so no cell of release 1.0 moved, and the outline, pins,
power grid and slices are unchanged. The abstract of both releases is the same file, byte for byte.
The sections above hold for release 1.1 except where this one says otherwise. Its figures come from
the ECO stages and from ``make handoff`` on them.

SENSOR_PEAK
-----------

SENSOR_PEAK (0x018, read-only, ring domain) holds the largest sensor code and the number of readings
since it was last read. Each read that answers OK returns the value and clears the register. A ring
read of 0x018 now answers OK, where release 1.0 answered ERROR as for an unknown address. A write to
0x018 still answers ERROR. The bits, the reset and the cases where a reading meets a read are given
in the Bobolink-QU interface of release 1.1 (Registers, and Sensor, Sensor peak).

Cells
-----

The cones of the new registers and of the read data and status bits were copied from a synthesis of
the changed RTL into the routed top:

===============  =====  ================================================================
Cells            Count  Use
===============  =====  ================================================================
new flops        29     the peak code (12), the count (16) and the reading delay (1)
cone gates       269    the new next-state logic and the read data and status bits
feed buffers     101    one on each net of release 1.0 that enters a copied cone
removed          69     cells of release 1.0 that the copied cones left without a load
spare cells      640    16 clusters of 40 on the spine, inputs tied low
tie cells        80     5 per cluster, one for every 8 spares
===============  =====  ================================================================

Each spare cluster holds the mix of the top's own logic (8 INVx2, 6 BUFx2, 4 each of NAND2x1,
NOR2x1, AND2x2 and OR2x2, 2 each of AOI21x1, OAI21x1, AO21x1, OA21x2 and SDFHx1). The spare flops
have their clock pins tied, so they stay off the clock tree until a later change uses them. The
fillers around the new cells (964) were taken out for placement and put back.

The new flops join scan chain 19 after ``last_code[0]``. Chain 19 is now 434 flops long and
straight, where it was 405 flops and inverting (``make eco1-scan-shift`` on the ECO's netlist).
A test program written for release 1.0 must take the new length and polarity. The other chains are
unchanged.

Metal layers
------------

We compared the routed DEF of both releases net by net. 692 nets have new wiring: 479 added (269
cone outputs, 101 feed buffer outputs, 29 flop outputs and 80 tie nets), 153 with other pins and 60
whose pins did not change but that the router took up and laid again. 69 nets were removed. The
table counts the wire segments on each layer and the vias up from it, on these nets before and
after the change:

=====  ==================  ==================  =================  =================
Layer  Wires, release 1.0  Wires, release 1.1  Vias, release 1.0  Vias, release 1.1
=====  ==================  ==================  =================  =================
M1     0                   0                   1,105              3,430
M2     1,448               4,094               1,918              4,459
M3     1,519               3,584               719                1,752
M4     515                 1,300               238                682
M5     145                 490                 40                 233
M6     23                  136                 4                  24
M7     2                   13                  0                  0
M8     0                   0                   0                  0
M9     0                   0                   0                  0
=====  ==================  ==================  =================  =================

The router's short patches at pins come on top (365 before, 1,114 after). The wiring of these
nets grows from 3,982 to 6,785 um, most of it on M2 to M4. M8 and M9 carry only
the power grid, whose special wiring is identical in both DEFs, and no signal net of release 1.1 has
a wire or via there. The router leaves release 1.0's three M6 spacing markers (see `Hand-off
views`_) as they were, and adds none.

Ring port timing
----------------

We compared the Liberty models of both releases arc by arc on every ``ring_*`` pin, at the slews
and loads that both tables share. The inputs' setup and hold and ``ring_out_data``'s clock-to-output
moved by less than 3.5 ps at every corner, and the output transitions by less than 0.2 ps. Three arcs
changed more:

================================  ======  ======  ======  ======  ======  ======
Arc (ps)                          SS 1.0  SS 1.1  TT 1.0  TT 1.1  FF 1.0  FF 1.1
================================  ======  ======  ======  ======  ======  ======
``ring_clk`` insertion, min       92.2    92.8    65.5    66.0    50.6    50.9
``ring_clk`` insertion, max       102.6   113.0   73.1    80.1    56.5    61.8
``ring_out_valid`` from ring_clk  388.3   407.0   272.0   283.7   206.0   214.1
``ring_rst_n`` setup to ring_clk  244.0   664.1   164.1   434.3   124.5   312.7
================================  ======  ======  ======  ======  ======  ======

Each figure is the worst of the arc's rise and fall at zero input slew and the lightest load of its
table. The
new flops lengthen the latest ``ring_clk`` branch, so the chip's tree takes ``ring_clk`` early by
up to 113 ps at SS. The reset synchronizer that launches ``ring_out_valid`` now also drives the new
logic, which adds about 18 ps at SS. The release's 5 ns budget on the ring ports still leaves
4.62 ns of slack on ``ring_out_valid`` at SS. ``ring_rst_n`` now reaches the new flops through the
copied cones, at 764 ps at SS against its 1 ns bound, which release 1.1's constraints count from
the capturing clock's arrival and so lengthen by about 91 ps of ``ring_clk`` insertion (+327 ps of
slack, where release 1.0 had +748 ps). The reset is asynchronous at the chip, so the larger setup arc asks nothing more of it.
The arcs of ``clk`` moved by less than 0.1 ps.

The checks of ``make handoff`` pass on release 1.1:

=================================  =========================  =========================
Check                              Release 1.0                Release 1.1
=================================  =========================  =========================
written constraints, func          +39.9 ps (SS), +7.0 (FF)   +39.9 ps (SS), +7.5 (FF)
written constraints, scan_shift    +723.5 ps (SS), +8.0 (FF)  +723.5 ps (SS), +10.3 (FF)
flat timing, worst setup           +33.0 ps (func, SS)        +33.0 ps (func, SS)
flat timing, worst hold            +7.0 ps (func, FF)         +7.5 ps (func, FF)
flat timing, slice boundary hold   +24.5 ps (slice 0)         +24.2 ps (slice 0)
models against the routed top      80 of 80 agree             80 of 80 agree
=================================  =========================  =========================

The slice boundary hold is that of scan_shift at FF. Every other slice boundary figure moves by
3.7 ps or less, except the scan_shift setup at FF of slice 1 (+14.1 ps) and slice 3 (-7.2 ps), where
the slack is above 5.5 ns.

Release 2.0
===========

Release 2.0 is the speed grade of release 1.1. It has release 1.1's function, late change 1
included, laid out afresh for a 1.0 ns core clock, where releases 1.0 and 1.1 run at 1.0666 ns. It
replaces release 1.1 in the chip with the same outline, pins, pin order, sensor position and bump
map. Inside the outline the cells, clock trees, wiring and power grid are its own. The sections
above hold for release 2.0 except where this one says otherwise. Its figures come from the grade's
build (run 3 of run record ``grade_1000_implementation``) and from ``make handoff-2.0`` on it.

Clocks and budgets
------------------

``clk`` runs at 1.0 GHz (1.0 ns) in func, with the jitter allowance of `Clocks and resets`_. The
bound on the crossings is 0.9 ns, under the core period as before. The resets have the same 0.9 ns
bound, but releases 2.0 and 2.1 count it from the capturing clock's arrival, which adds its
insertion (about 730 to 850 ps at SS on ``clk``). Release 2.1.1 counts it from the port (see
`Release 2.1.1`_). ``ring_clk``,
the sensor's clock, scan_shift, the clock uncertainty and the 5% OCV are unchanged. The port
budgets keep their absolute values (430 ps on the core ports, 580 ps on the network ports, 5 ns on
the ring ports), since the cluster crossbar and the network interface keep their own delays in the
faster bin. Every port path inside the block therefore has 67 ps less than in release 1.1. The
slice budgets are 0.65 ns (65% of the cycle) on every slice port and 0.515 ns on the ``park_*``
inputs, derived from flat timing in the Bobolink-QU plan (Speed grade 1.0 GHz, Slice port budgets
at 1.0 ns).

Drop-in abstract
----------------

``make handoff-2.0`` compares the grade's abstract with release 1.1's (``scripts/compare_lef.py``)
and fails on any difference in the outline, in the shapes of a signal pin, in the order of the pins
in the file or along an edge, or in the obstructions. On this build they agree:

============  ==========================================================================
Item          Release 2.0 against release 1.1
============  ==========================================================================
outline       733.104 x 183.60 um, origin at 0 0, class BLOCK, the same
signal pins   1,596, each with the same layer and shape
pin order     the same in the file, along the south edge (1,484) and the west edge (112)
obstructions  the same, the whole outline on 15 layers
supply pins   VDD, VSS and VDDA on the same layers
============  ==========================================================================

The supply pins are the block's own grid, which differs in the grade. Its M8 straps are at a
12.25 um pitch and its M9 straps at 10.2 um, and its M5 and M6 straps stop 0.2 um outside every
slice. Of the pin shapes and vias, 74,614 of VDD's 76,763 and 74,430 of VSS's 76,808 are those of
release 1.1, and all 27 of VDDA's. The chip reaches these pins only through the bumps, whose map is
unchanged. The grade's feed points under those bumps are in ``signoff/bobolink_qu_1000.bumps.toml``,
159 on VDD and 157 on VSS against 137 and 107. The sensor is placed at (351.504, 60.032) um in both
releases, with the same keep-out. A copy of the grade's abstract with ``core3_rsp_valid`` moved
0.2 um along the south edge fails the comparison on that pin (``make handoff-faults-2.0``).

Timing models
-------------

We compared the SS models of both releases arc by arc, all 3,094 of each, at zero input slew and
the lightest load, each arc at the worse of its rise and fall. The setup and hold arcs count from
the clock at the block's pin, so they hold the insertion delay. The table gives the worst figure of
each group and the largest change of any one arc in it:

======================================  ===========  ===========  ======================================
Arcs at SS (ps)                         Release 1.1  Release 2.0  Largest change of one arc
======================================  ===========  ===========  ======================================
core ports, setup                       -202.8       -223.1       -111.7 (``core5_req_data[40]``)
core ports, hold                        597.6        604.5        +101.4 (``core1_req_data[49]``)
core ports, clock to output, latest     1,093.4      1,077.5      +173.1 (``core2_rsp_data[14]``)
core ports, clock to output, earliest   795.2        802.7        +164.3 (``core2_rsp_data[14]``)
network, setup                          -355.6       -363.9       -38.3 (``net_in_flit[18]``)
network, hold                           580.2        584.6        +38.8 (``net_in_flit[18]``)
network, clock to output, latest        934.4        917.1        -56.8 (``net_out_flit[53]``)
ring inputs, setup                      82.1         45.5         -136.1 (``ring_in_data[29]``)
ring inputs, hold                       61.0         117.2        +114.4 (``ring_in_data[29]``)
ring outputs, clock to output, latest   407.0        502.3        +157.1 (``ring_out_data[6]``)
``ring_rst_n``, setup to ``ring_clk``   664.1        291.2        -373.0
``rst_n`` to core outputs, latest       555.6        628.1        +189.1 (``core3_req_ready``)
scan inputs, setup to ``clk``           762.6        987.2        +337.2 (``scan_in[14]``)
``clk``, minimum period                 1,026.8      984.0
``clk``, minimum pulse width            200.0        342.2
======================================  ===========  ===========  ======================================

Half the arcs moved by less than 28 ps and nine in ten by less than 91 ps, either way, with the new
layout's paths and trees. The models of release 2.0 must therefore replace those of release 1.1 at
the chip, and the chip's timing must be run again with them. The block meets its own budgets at
1.0 ns (see `Hand-off of release 2.0`_).

- ``ring_rst_n`` no longer reaches release 1.1's copied cones, and its setup arc is 291 ps, near
  release 1.0's 244 ps.
- The scan inputs' arcs lead to the slices' scan inputs, which func never captures and which the
  written constraints of func leave untimed (``set_false_path``). The models still carry them, as
  release 1.1's do.
- The model's minimum period of ``clk`` is 984.0 ps, 16 ps under the grade's period. Its minimum
  pulse width of 342.2 ps leaves 158 ps of the 500 ps half cycle. It grew from 200 ps, and we did
  not trace what sets it.

Clock insertion
---------------

The models' clock-tree paths, rising edge at zero input slew, as under `Clock insertion delay`_:

======  ==================  ==================  ==================  ==================
Corner  ``clk``, 1.1        ``clk``, 2.0        ``ring_clk``, 1.1   ``ring_clk``, 2.0
======  ==================  ==================  ==================  ==================
SS      651 to 717 ps       631 to 752 ps       93 to 113 ps        141 to 152 ps
TT      477 to 527 ps       464 to 556 ps       66 to 80 ps         101 to 110 ps
FF      373 to 417 ps       369 to 447 ps       51 to 62 ps         77 to 86 ps
======  ==================  ==================  ==================  ==================

The chip's tree must take ``clk`` early by up to 752 ps at SS, 35 ps more than for release 1.1, and
``ring_clk`` by up to 152 ps, 39 ps more. The spread of ``clk`` grows from 66 to 121 ps at SS. The
top's own final timing (``make grade-top-final-timing``, clock latency report, with the BUFx2 driver
of the block's constraints) gives the registers' clock arrival in func:

======  ==================  ==================  ==================  ==================
Corner  ``clk``, 1.1        ``clk``, 2.0        ``ring_clk``, 1.1   ``ring_clk``, 2.0
======  ==================  ==================  ==================  ==================
SS      641 to 772 ps       621 to 818 ps       127 to 163 ps       141 to 170 ps
FF      364 to 441 ps       360 to 481 ps       63 to 82 ps         77 to 95 ps
======  ==================  ==================  ==================  ==================

The top balances its registers at SS to 776 ps, with the slices' own trees at about 300 ps, which
three attempts did not shorten (run record ``grade_1000_implementation``).

Power
-----

The whole unit draws 179.3 mW on the workload at SS and 1.0 GHz, against 168.8 mW for release 1.1,
with each slice at 20.0 mW (18.8 mW at 1.0666 ns) and the two register files of each slice counted
at 3.2 mW each (runs table, ``bobolink_qu_1000`` and ``qu_slice_1000``). The static drop at that
power is 1.41% on VDD (at ``u_slice6``), 1.41% on VSS (at the spine's clock buffers below the
sensor) and 0.12% on VDDA, against the 2.0% that the top may take. The grade's grid feeds VSS over
the slices from 157 points and VDD from 159, where release 1.1 fed VSS from 107 and read 1.87% on
VSS at ``u_slice6``. The bump map is unchanged, and the feed points are in
``signoff/bobolink_qu_1000.bumps.toml``.

Spare cells
-----------

Release 2.0 carries the same spare cells as release 1.1, placed by the top's own place stage where
release 1.1 got them from the ECO. They are legalized with the rest of the top, and repair leaves them and
their tie nets alone:

===========  =====  ===================================================================
Cells        Count  Names
===========  =====  ===================================================================
spare cells  640    ``spare_<cluster>_<index>``, 16 clusters of 40 in the mix of `Cells`_
tie cells    80     ``spare_<cluster>_tie<k>``, 5 per cluster, one for every 8 spares
===========  =====  ===================================================================

Cluster k (0 to 15) is centred at x = (k + 0.5) x 45.82 um on the spine, with its cells placed
between y = 29.2 and 31.9 um, below the sensor's keep-out, which starts at y = 55.0 um. Release
1.1's lie between y = 28.6 and 31.6 um at the same centres. Every input pin of a spare is tied low
through its cluster's tie nets (``spare_<cluster>_tied<k>``), the clock, scan and data pins of the
spare flops included, and no spare pin shares a net with the design's logic.

Hand-off of release 2.0
-----------------------

``make handoff-2.0`` builds the grade's views into ``build/g1000/handoff_2.0/`` with the checks of
`Hand-off views`_, and ``make handoff-faults-2.0`` runs each check on a broken input. The written
constraints and the flat timing use the grade's constraints, and the models are timed at the
grade's clock. The slice constraints of the grade set its clock and budgets and then read the
release's. The delivered ``qu_slice.sdc`` holds both in one file, so that it needs no other file of
the project, and sources only the sign-off's helper, as the release's does. The folder also holds
``drop_in.txt``, the comparison of the abstracts above. The checks pass on both releases:

=================================  ==========================  ==========================
Check                              Release 1.1                 Release 2.0
=================================  ==========================  ==========================
written constraints, func          +39.9 ps (SS), +7.5 (FF)    +15.4 ps (SS), +8.6 (FF)
written constraints, scan_shift    +723.5 ps (SS), +10.3 (FF)  +616.1 ps (SS), +9.1 (FF)
flat timing, worst setup           +33.0 ps (func, SS)         +8.2 ps (func, SS)
flat timing, worst hold            +7.5 ps (func, FF)          +8.6 ps (func, FF)
flat timing, slice boundary setup  +39.7 ps (slice 0)          +15.9 ps (slice 0)
flat timing, slice boundary hold   +24.2 ps (slice 0)          +23.7 ps (slice 0)
models against the routed top      80 of 80 agree              80 of 80 agree
=================================  ==========================  ==========================

The slice boundary setup is that of func at SS, and the hold that of scan_shift at FF. Against the
open timer's own figures of the grade's routed top (``make grade-model-timing-open
HANDOFF_RELEASE=2.0``), 79 of the 80 figures agree. The one that does not is the setup of
``core7_rsp_ready`` at SS, where the model asks 5.7 ps more than the open timer finds (limit
4.7 ps), on the safe side as in release 1.0 (see `Using the timing models`_).

Release 2.1
===========

Release 2.1 is release 2.0 with late change 2, NET_CONTROL, made in metal only on release 2.0's
routed top with its spare cells. The base layers, the outline, the pins, the bump map and the
slices are release 2.0's, and so is everything above M6. The sections above hold for release 2.1
except where this one says otherwise. Its figures come from the ECO's build (run record
``eco2_event_hold``) and from ``make handoff-2.1`` on it.

NET_CONTROL and bring-up
------------------------

========  ===========  ======  ======  =====================================================
Address   Name         Access  Domain  Content
========  ===========  ======  ======  =====================================================
0x120     NET_CONTROL  RW      core    bit 0 EVENT_HOLD, set by ``rst_n``; bit 1 EVENT_WAITING,
                                       read-only; other bits read 0
========  ===========  ======  ======  =====================================================

While EVENT_HOLD is 1 no event flit leaves. Changes of a queue's full or empty state are recorded
and merged as before, and they leave in the usual order once EVENT_HOLD is 0. Answer flits are
never held and may take every ``net_out`` credit while events are held. EVENT_HOLD is 1 from every
``rst_n``, so cluster software must, after each core reset:

1. write CLUSTER_ID (0x100),
2. configure the network partner,
3. write NET_CONTROL with bit 0 clear.

Software that does not know NET_CONTROL gets no event flits at all. ``ring_rst_n`` alone leaves
EVENT_HOLD and the waiting events as they are.

The ring side now takes 0x120 as a core-domain access for reads and writes, where release 2.0
answered ERROR. As after any core-domain access, a request taken 1 to 7 ring cycles after a 0x120
request answers BUSY. A chip-level test that wrote 0x120 and expected ERROR must change. Once
EVENT_HOLD has been written 0, release 2.1 behaves as release 2.0 cycle for cycle, apart from
requests to 0x120 and the BUSY answers after them.

Masks
-----

The layer-by-layer comparison of release 2.1's GDS with release 2.0's (``masks.txt`` in the
hand-off) finds eleven masks changed: M1 to M6 and V1 to V5. M1 changes only where new V1 vias land
on cell pins. Every base layer, the threshold layers, V6, M7, V7, M8, V8 and M9 are unchanged, and
no cell is added, removed, resized or moved, fill included (the sign-off's frozen check of
``bobolink_qu_1000_eco2``: 0 cells added, removed, resized or moved, 57 nets rerouted).

Scan
----

The EVENT_HOLD flop is a spare SDFHx1 on ``clk`` and joins chain 16 between ``cluster_id[0]`` and
``cluster_id[2]``. Chain 16 grows from 5,362 to 5,363 flops and turns from straight to inverting
(its output is the complement of what shifts in). The other nineteen chains are unchanged. The test
program must take the new length and polarity of chain 16.

Timing against release 2.0
--------------------------

The abstract equals release 2.0's in outline, obstructions and every pin shape, supply pins
included (``abstract_against_2.0.txt``). The timing models keep every arc of release 2.0 with
tables of the same size. In one table of each model the writer chose other load points (the early
``cell_fall`` of ``core7_rsp_tag[6]`` at SS, of ``core0_rsp_status[0]`` at TT), so the comparison
reads each model's tables at the reference's slew and load points, as a timer does.
``arcs_against_2.0_SS.txt`` and its TT and FF copies list the arcs that moved by more than 2 ps:

- ``ring_clk``'s minimum period grows by 134.8 ps at SS (86.2 TT, 60.3 FF), through the two gates
  that the ring decode gained, against a 10 ns period.
- The setup and hold arcs of eight inputs of cores 0 and 1 move by 2 to 12.3 ps at SS. The paths
  of the inputs run beside the patch's new wires at the west end, whose coupling slows them
  (10.7 ps on ``core0_req_tag[5]`` in our timing).
- The clock-to-output arc of ``core7_rsp_tag[6]`` moves by 0.5 ps, like most outputs on ``clk``.
  Its path runs through the same cells and nets in both releases. Only the first clock feed wire
  (``clk_feed_0_out``) changed, from 14.07 to 14.22 fF, through 0.62 fF of coupling to the
  rerouted net ``_013612_``, which makes every output 0.3 ps later. The 15.7 ps that the first
  comparison listed compared the two columns of one table at 5.76 and 11.52 fF, because the
  model writer chose that table's load points anew.
- ``clk``'s minimum period moves by 2.4 ps. Every other arc moves by less than 2 ps.

The block's own timing at 1.0 GHz, on its extracted parasitics and flat with the eight slices:

=====================================  ===============  ===============
Worst slack (ps)                       Release 2.0      Release 2.1
=====================================  ===============  ===============
top, func, setup SS / hold FF          +15.3 / +6.8     +12.9 / +8.1
flat, func, setup SS / hold FF         +8.2 / +8.6      +11.2 / +0.1
flat, scan_shift, setup SS / hold FF   +601.1 / +9.4    +601.9 / +5.0
=====================================  ===============  ===============

The flat hold of +0.1 ps is that of the output ``net_in_credit``, whose path is unchanged: its
budget counts from the register nearest the mean clock arrival, and the new sink moved that pick
to a register whose FF clock is 9.3 ps later. The models of release 2.1 replace those of release
2.0 at the chip.

Spares left
-----------

Release 2.1 uses 26 of the 640 spares, all in clusters 2 to 5, and 614 stay tied for a next
change:

=======  ==========================================================================
Cluster  Spares left
=======  ==========================================================================
0, 1     all 40 of the mix
2        INVx2 8, BUFx2 6, NAND2x1 2, NOR2x1 4, AND2x2 2, OR2x2 2, AOI21x1 2, AO21x1 1,
         OA21x2 2, SDFHx1 1 (no OAI21x1)
3        INVx2 4, BUFx2 6, NAND2x1 4, NOR2x1 3, AND2x2 3, OR2x2 1, AOI21x1 1, OAI21x1 2,
         AO21x1 1, OA21x2 2, SDFHx1 2
4        all but two INVx2
5        all but two INVx2 and one OR2x2
6 to 15  all 40 of the mix
=======  ==========================================================================

Release 2.1.1
=============

Release 2.1.1 is release 2.1 with late change 3, made in metal only on release 2.1's routed top.
The notifier now clears a queue's pending event whenever its flit is sent, so two changes of one
queue give one event flit, or two flits with different states, and never two with the same state
(Bobolink-QU interface, Meeting requests). Release 2.1 could repeat the flit when the second change
fell in the cycle in which the first flit was chosen, which cost a ``net_out`` credit and an
EVENT_COUNT step. Nothing else changes at the ports, and the sections above hold for release 2.1.1
except where this one says otherwise. Its figures come from the ECO's build and its sign-off run
(run record ``eco3_event_mend``).

- The abstract is release 2.1's, byte for byte. The timing models keep every arc, and none moves
  by more than 1.31 ps at SS (0.87 TT, 1.09 FF), so release 2.1's models serve too.
- The masks that change against release 2.1 are M1 to M6 and V1 to V5. No cell is added, removed,
  resized or moved. Two spares are used (an AND2x2 and an OA21x2 in cluster 5), and 612 stay tied.
  Cluster 5 now holds all of its mix but two INVx2, one AND2x2, one OR2x2 and one OA21x2.
- The scan chains are release 2.1's.

Reset bound
-----------

Release 2.1.1's constraints count the 0.9 ns bound on the raw resets from the port to the
register, without the capturing clock's insertion, as every other bound is counted. ``ring_rst_n``
meets it, with 459 ps to spare at SS. ``rst_n`` reaches 4,248 registers, most of them through the
core reset synchronizer's clear and its scan bypass into the synchronous resets of the core domain,
and the latest at 1,011 ps at SS. 419 of them miss the bound, by up to 129 ps. Release 2.1 reaches
them at the same times, within its looser bound (+496 ps). The reset is held for at least 100 ns,
so every register is still cleared, but the chip must allow for core-domain registers that take the
assertion of ``rst_n`` one ``clk`` edge later than a 0.9 ns bound gives.

=====================================  ===============  ===============
Worst slack (ps)                       Release 2.1      Release 2.1.1
=====================================  ===============  ===============
top, func, setup SS / hold FF          +12.9 / +8.1     +12.5 / +6.6
``rst_n`` to registers, SS             +496.4           -128.9
``ring_rst_n`` to registers, SS        +570.9           +458.9
flat, func, hold FF                    +0.1             +0.3
flat, scan_shift, setup SS / hold FF   +601.9 / +5.0    +601.9 / +5.3
=====================================  ===============  ===============

The top's func setup is that of ``clk``'s own paths, and each reset row is timed under its own
release's constraints. The flat func setup at SS is the ``rst_n`` miss itself (-128.9 ps), and the
slices' boundaries keep +9.1 ps or more.

Release 2.2
===========

Release 2.2 replaces release 2.1 as a drop-in, with release 2.1's function and interface. Its
layout is new at both levels: the slices and the top are placed and routed afresh, and only the
outline, the signal pins and their order, the sensor bay, the bump map and the clocks and budgets
are release 2.1's. Its abstract equals release 2.1's in every shape, supply pins included, since
its top's grid is laid against release 2.0's slice abstract. It carries late change 3 and counts the
reset bound from the port, which its layout meets, and the constraints in its hand-off are late
change 3's. ``make handoff-2.2`` delivers it into ``build/handoff_2.2/``.

Power
-----

On the sign-off's workload at SS and 1.0 GHz:

=============================  =============  =============
Part                           Release 2.1    Release 2.2
=============================  =============  =============
Slice, each (VDD)              19.96 mW       9.68 mW
Top's own cells (VDD)          18.22 mW       18.55 mW
Whole unit                     178.76 mW      96.86 mW
Sensor (VDDA)                  0.84 mW        0.84 mW
=============================  =============  =============

Release 2.1's figures are its baseline (``bobolink_qu_1000_eco2_r21``), with its slice measured on
release 2.1's workload. Release 2.2's top figures come from the power check of its sign-off run
(``bobolink_qu_lp``, SIGNOFF PASS with the release bars), with each slice at its own run's power. In a slice, the register files' own power falls from 11.02 to 0.71 mW,
and its standard cells draw 2.57 mW (2.56 mW in release 2.1).

Every slice runs its register files' clocks only in the cycles that read or write them, so the
register files' own power now follows the traffic (a read or write of a macro in 1.5% to 7% of the
workload's cycles) and the unit's current varies more with the load than release 2.1's did.

Timing against release 2.1
--------------------------

The timing models keep every arc of release 2.1, but almost every arc moves, as a new layout does
(3,088 of 3,094 by more than 2 ps at SS, 3,080 at TT, 3,063 at FF). The chip's timing must read
release 2.2's models, not release 2.1's.

=====================================  ===============  ===============
Worst slack (ps)                       Release 2.1      Release 2.2
=====================================  ===============  ===============
top, func, setup SS / hold FF          +12.9 / +8.1     +6.9 / +7.1
flat, func, setup SS / hold FF         +11.2 / +0.1     +6.8 / +7.7
flat, scan_shift, setup SS / hold FF   +601.9 / +5.0    +612.0 / +7.8
=====================================  ===============  ===============

Release 2.2's figures are its own final timing and the hand-off's flat timing of the layout that
make builds (routed top ``3be149ae``). Ends fed from an input keep 10 ps of hold in that timing
where their setup allows, since the chip's timing picks the port budgets' reference register and
extracts both clock paths on its own.

Scan and spares
---------------

There are still 20 chains: 16 of 4,171 flops (inverting), three of 5,362 or 5,363 and one of 434.
The chain that holds EVENT_HOLD, one flop longer and inverting, is now chain 18 (release 2.1:
chain 16), and the order of the flops in every chain is new, so the test program must be
generated again. The 640 spares stand in 16 clusters on the spine, as in release 2.0, all tied.

What the chip must change
-------------------------

- The timing models and the scan patterns of release 2.2.
- Nothing in floorplan, pins, bumps, clocks or resets.
