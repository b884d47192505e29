Closure at the cause: estimates, scan order, clock balance and hold
==================================================================

The layout of ``a5edd67`` passed sign-off at both levels, but the top grew from 49,992 cells at
synthesis to 97,295 placed, and the slice from 18,140 to 25,664 (run record ``cell_accounting``).
Hold buffers were 22,485 of the top's cells, 17,349 of them on scan shift paths, and global route
added 14,655 slew and load buffers. The top's registers arrived over 69 ps at SS in the sign-off's
extraction. We traced each large group to its cause and changed the flow there. Each step below
was judged on the flow's own extraction after routing, from a build of both levels in a folder of
its own (``make top-gds top-final-timing``, about five minutes a step).

Causes and changes
------------------

Estimates against extraction
  The stages estimated wires from fixed values per unit length. On the global-route database of
  ``a5edd67`` the top's clock arrivals read 121 ps later than the extracted layout on average,
  and from 97 to 145 ps later from one register to another, so a balance on estimates could not
  come nearer than about 50 ps. With the layout tool's estimates following the kit's extraction
  rules (tools README, Layout settings) they read 3 to 15 ps late.

Slew buffers over the slices
  Global route's design repair added 15,178 buffers on 14,002 nets, 13,585 of them cured as nets
  into or over the hardened slices against noise from their neighbours. No sign-off limit asks for
  that cure, and the layout tool's own setting turns it off. Design repair now adds 25 buffers
  there.

Scan order
  The chains were stitched by location before the clock tree, so neighbours often sat on branches
  that part near the trunk. Such a hop sees the whole uncommon clock path's skew and derate at FF
  (one hop launched at 382 ps and captured at 453 ps). Once the tree is built, each chain on one
  clock now takes its flops in the order of a walk of the tree (``flow/common/scan_reorder.tcl``,
  both levels), so that neighbours share as much of their clock path as the tree allows. A first
  order, by falling clock arrival, still left 1,218 shift hold buffers at the top, since arrivals
  alike at SS are not alike at FF on branches that part at the trunk. The walk of the tree left
  205. The chain on ``ring_clk`` and the sensor's clock stays as stitched.

Tap loads and the balance target
  Each tap drove its slice's clock pin, a leaf root and its clock gates, so the taps with many
  gates were late, and the slices' clock pins arrived from 430 to 456 ps with slews from 17 to
  64 ps. Each tap now drives the slice pin, a leaf root and a gate root. All branches aim at the
  slices' mean register arrival, not at the nearest slice. The delay that all gates of a root need
  goes ahead of the root, so that their branches share it. Whole BUFx4 stages left each branch up
  to half a stage (17 ps at SS) off, so up to two BUFx3 stages, about two thirds of one, trim the
  rest.

Hold margins
  Global route repaired hold to 15 ps at SS and FF. On ``a5edd67``, of the ends within 30 ps of
  hold at global route, routing took up to 5 ps from 99% and up to 18 ps from the rest. Global
  route now keeps 8 ps, the clock tree and shift stages 8 ps, and the routed ECO repairs what is
  left below 3 ps on the extracted wires. Hold repair may take the kit's delay cells (HB1xp67 to
  HB4xp67), which the cell choice bars elsewhere. One HB4xp67 holds about as much as three BUFx2
  at SS.

Trunk
  The trunk has seven BUFx12f stages from the ``clk`` port to a tap: three feeders along the spine,
  the centre and three levels. On the final layout at SS they take 31, 47, 56, 68, 94, 47 and
  31 ps, and the taps arrive at 385 ps (231 ps at FF). The long runs of 120 to 390 um set the
  delays of the feeders and the first levels. We tried a lower-latency trunk: two BUFx24 feeders,
  a BUFx24 centre and BUFx16f levels on wires of double width and spacing, routed on M6 and M7. The
  estimates had the taps 85 ps earlier, but once extracted they arrived at 401 ps, and the balance
  on the wrong estimate spread the top's registers over 59 ps. The trunk stays as it was. What
  limits the insertion is the slices' own tree, about 320 ps at SS, which every top register is
  balanced to, and the wire delay of the spine's long runs.

Results
-------

Flow's own final timing on extraction (``make top-final-timing``, ``make slice-final-timing``) and
the cell accounting (``make cell-accounting``) of each layout:

=============================================  ===============  ===============
Figure                                         ``a5edd67``      ``74dd4e1``
=============================================  ===============  ===============
Top placed cells, routed to synthesized        97,295, 1.946    63,421, 1.269
Top hold buffers                               22,485 (23.1%)   2,891 (4.6%)
- scan shift                                   17,349           205
- port input                                   3,965            1,651
- register to register                         912              732
- output port                                  252              301
Top slew and load repair                       14,655           755
Top setup repair                               7,175            8,802
Slice placed cells, routed to synthesized      25,664, 1.415    21,714, 1.197
Slice hold buffers                             4,575 (17.8%)    935 (4.3%)
Slices' clock pin slew, SS                     17 to 64 ps      17 to 25 ps
Top registers' arrival at SS                   729 to 807 ps    741 to 772 ps
Top registers' arrival at FF                   416 to 450 ps    417 to 441 ps
Port registers, widest from their mean, SS     36 ps            11 ps
Top setup, func, SS                            +28.5 ps         +39.8 ps
Top hold, FF, both modes                       +10.5 ps         +7.0 ps
Slice setup, func, SS                          +46.9 ps         +21.2 ps
Slice hold, FF, both modes                     +4.6 ps          +9.6 ps
Flat timing, setup and hold                    +31.5, +4.6 ps   +33.0, +7.0 ps
=============================================  ===============  ===============

Whole sign-off of both levels from a build of ``74dd4e1``, each with ``--record``, the slice first so
that the top's ``levels`` check reads its report (``signoff run -j 5 signoff/qu_slice.toml --record
--out build/signoff_slice``, then ``signoff run -j 6 signoff/bobolink_qu.toml --record --out
build/signoff_top``), against the runs of ``a5edd67`` (``top_hold_surplus``) and ``bbafd0c``
(``signoff_clean``, slice):

=============================================  ===============  ===============
Sign-off figure                                before           ``74dd4e1``
=============================================  ===============  ===============
Slice verdict                                  PASS, 28         PASS, 28
Slice setup (func, SS) and hold (FF)           +45.3, +3.3 ps   +29.0, +9.0 ps
Slice IR drop, VDD and VSS                     0.27%            0.26%, 0.27%
Slice power, workload, SS                      18.9 mW          18.8 mW
Top verdict                                    PASS, 28         PASS, 29 (``levels`` passed)
Top setup (func, SS) and hold (FF)             +32.3, +12.3 ps  +52.5, +6.3 ps
Top registers' arrival at SS (``clk``)         761 to 831 ps    770 to 797 ps
Top registers' arrival at FF (``clk``)         437 to 475 ps    441 to 466 ps
Port registers from their mean, SS             29.5 ps          11.3 ps
Sign-off's ``clock_skew_ns``                   168.7 ps         122.6 ps
Top IR drop, VDD, VSS, VDDA                    0.75, 1.38,      1.50, 1.87,
                                               0.12%            0.12%
Power, workload, SS                            20.9 mW, top     168.8 mW, top
                                               alone            and slices
=============================================  ===============  ===============

The registers' arrivals are the late arrivals at every ``clk`` register of the top, slices and
clock gates aside, read by us from the sign-off's own timing sessions on its extraction (the
"before" ones from the run of ``bbafd0c``, whose clock tree ``a5edd67`` keeps). They spread over
27.6 ps at SS, within the 40 ps aimed at, and 25.0 ps at FF.

With the slices' GDS and report named in the top's configuration, the top's power and IR drop now
count each slice at its own run's 18.8 mW, so its power and drop are not comparable with the
"before" column. VSS reads 1.87% of the 2.0% that the top may take, at ``u_slice6``. The VSS drop
sits at the slices now, where VSS has fewer feed points than VDD (Bobolink-QU plan, Power).

The slice's setup fell from +46.9 to +21.2 ps. Its worst path is now an input (``park_valid``)
into a clock gate of the waiter table, whose branch the tree builder drives 150 ps ahead of the
mean register arrival that the port budgets count from. It meets the budget and was left.

The largest hold group left is the top's port inputs, about 1.5 buffers an input. An input's
hold budget is a minimum delay of 0 at the mean clock arrival, and the sign-off gives no common
path credit between that reference register and the register that captures. At SS the 5%
derates on about 760 ps of insertion then ask for some 75 ps of data delay at each input register.
Only a shorter insertion would shrink it, which the slices' tree and the trunk limit, as above.

Not done or not checked here: the chain on ``ring_clk`` was not reordered, since it mixes the
ring and sensor clocks. The balance is made on estimates, which now follow extraction within about
8 ps, and not by an ECO on the extracted wires.
