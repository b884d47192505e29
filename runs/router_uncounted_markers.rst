Router's uncounted markers in the released layouts
==================================================

The router counts as violations only the markers that its own wiring takes part in. Markers
between fixed objects (cells, supply wires, fill and blockages) are told as a count and left out of
that figure. The route and hold-ECO logs of release 1.0's top and release 1.1's ECO top carry 289
of them, and those of the speed grade's top 23. They had not been read, so we listed, classed and
judged every one, together with the three counted M6 markers that releases 1.0 and 1.1 keep.

We read the clean release build of release 2.0 (run record ``signoff_release_2_0``), whose routed
DEFs equal the released digests, so its layouts are those of releases 1.0, 1.1 and 2.0. Its GDS
files are the ones that the release 2.0 sign-off read. Nothing was rebuilt.

Where they are reported
-----------------------

Every detailed route of a top (route stage, each of its later passes, and the hold ECO) ends with
the same lines about them (release 1.0's ``route.log`` and ``eco.log``, release 1.1's
``eco1/route.log``). ``tools/logs/router_uncounted.txt`` keeps those lines.

The speed grade's ``route.log`` and ``eco.log`` give 23 uncounted and 0 counted. The slices'
``9_route.log`` (both releases) have neither line, and their marker reports are empty.

The logs give only the count. The marker reports that the stages write (``route_drc.rpt``,
``eco_drc.rpt``) hold the counted markers alone, three at release 1.0's and 1.1's tops and none at
the grade's. We therefore ran the router's own check
(``tools/router_check.tcl``) on every routed database of the build (``detail.odb``, ``route.odb``,
``9_route.odb``), with its report written outside the build. It found 292 markers at release 1.0's route and ECO stages and at
the ECO top, 23 at both stages of the grade's top and 0 at both slices, which is each log's
counted plus uncounted figure. A marker of the report is quoted in ``tools/logs/router_uncounted.txt``.

``tools/router_markers.py`` reads a log, the marker report that the log names, the full report
and the DEF, checks that the counts agree, and classes each marker by rule, layer, net kind and the
object against it. An obstruction is named by the DEF blockage that the marker touches (a slice's
routing blockage, which the top's pdn stage places over each slice above a 0.5 um pin strip, or
the sensor's keep-out) and an instance by its master. With BUILD the release 2.0 build folder and
FULL the folder of the full reports, one case for each routed stage::

    python3 tools/router_markers.py --places \
      --case "1.0 top hold ECO" BUILD/top/eco.log FULL/top_route.rpt BUILD/top/route.def \
      --case "2.0 top hold ECO" BUILD/g1000/top/eco.log FULL/g1000_top_route.rpt BUILD/g1000/top/route.def

    1.0 top hold ECO: 3 counted, 289 uncounted (first: Lef58EolKeepOut on M2)
    2.0 top hold ECO: 0 counted, 23 uncounted (first: Lef58EolKeepOut on M2)

It fails on a line that it cannot read, a source of an unknown kind, a marker that touches no
blockage, and counts that disagree. On a copy of release 1.0's ``eco.log`` with one place line
rewritten it stopped with exit status 1::

    router markers: /tmp/rm_bad/eco.log:74: marker place in an unknown format:   1 at (402.95, 132.04)-(403.00, 132.32): an obstruction takes the tracks

Classes
-------

Every uncounted marker is a supply wire of the top (VDD or VSS) against a DEF blockage. None is
between cells, none involves fill, and none lies in a slice. The route and hold-ECO stages of each
top give the same markers at the same places, as do release 1.0's top and the ECO top.

=====  ==================================================  ===========  ===========  ===========  ==========================
Class  Rule and layer, objects                             1.0 top      1.1 top      2.0 top      Verdict
=====  ==================================================  ===========  ===========  ===========  ==========================
A      Short, M6: a top M6 strap inside a slice's          236          236          0            not a short in metal
       blockage (slices 0 to 7)
B      Short, M5: a top M5 strap inside a slice's          44           44           0            not a short in metal
       blockage (slices 0, 2, 3, 5, 6)
C      Metal Spacing, M6: VSS metal beside a slice's       8            8            22           not a spacing in metal
       blockage edge (slice 0, in 2.0 also slice 2)
D      Lef58EolKeepOut, M2: the end of a VSS rail at the   1            1            1            not a spacing in metal
       corner of the sensor's keep-out
Total  Uncounted, A to D                                   289          289          23
E      Metal Spacing, M6, counted: a top VDD strap end     3            3            0            two real (slices 0 and 6),
       against a slice's abstract (slices 0, 4, 6)                                                one abstract artefact
=====  ==================================================  ===========  ===========  ===========  ==========================

The counts of releases 1.0 and 2.0 hold for both the route and the hold-ECO stage. The slices of
both releases have no marker of any class.

Evidence
--------

We took the top's supply wires from each routed database, the slice's supply wires from its own,
and the slice's metal from the release GDS. The router stops signal wires over a slice with a
routing blockage on M2 to M6, but the grid generator runs the top's M5 and M6 straps into the
slice's outline as far as the next M7 strap. In releases 1.0 and 1.1, 280 strap pieces lie inside
those blockages, and each is exactly the box of one class A or B marker.

- A and B. A routing blockage is a keep-out for the router and holds no metal. No strap piece
  overlaps slice metal of another net on M5 or M6, and no top V5 or V6 cut inside a slice comes
  within 0.1 um of a slice cut. The pieces on M6 lie between the slice's own straps, 85 nm or more
  from any slice M6 shape, except the two pieces at slices 0 and 6 whose ends are class E's two real
  places. The M5 pieces are 96 nm or more from slice M5.
- C. In release 1.0, eight VSS straps end at x = 3.992 um, 40 nm short of slice 0's west edge. In
  release 2.0, where the pdn stage cuts the straps back 0.2 um from each slice, the M6 landings of
  the strap-end via arrays reach x = 3.981 um at slice 0 (51 nm from the edge) and start at x =
  251.859 um at slice 2 (3 nm). The nearest slice M6 shape to any of them is 0.429 um away.
- D. The rail starts at x = 386.532 um, 28 nm east of the keep-out from (346.504, 55.032) to
  (386.504, 95.032) um, whose M1 to M5 carry no wire (the project's floorplan check,
  ``keepout_wires 0``).
- E. At slices 0 and 6 the VDD strap at y = 175.236 to 175.524 um (0.288 um wide) starts inside the
  slice and ends 54 nm above the slice's M6 wire of ``net2834`` (32 nm wide, at 37.916 to 42.076,
  110.080 to 110.112 um in the slice), over 100 and 244 nm of run. That breaks the kit LEF's 72 nm
  spacing for M6 wider than 33 nm, which the router checks, but not the design rule manual's
  M6.S.1 (32 nm, regardless of the edge lengths). At slice 4 the abstract's bloated M6 obstruction
  (6.565 to 7.091 um in the slice) reaches the strap end, but the nearest slice M6 metal is about
  0.31 um away.

We ran the kit's DRC deck of the flow's platform (``platforms/asap7/drc/asap7.lydrc``) on nine 4 um
windows of the release GDS, flattened, pinned to two cores: E at slices 0 and 4, A and B at a
slice 0 strap each, C and D at both releases, and C at slice 2 in 2.0. No M2, M5 or M6 rule fires
at any of them. What fires within 0.5 um are the via width rules (``V4.M5.AUX.2`` to
``V7.M8.AUX.2``) of every supply via array and cell-internal rules (``LIG.S.4-5``, ``M1.S.2``),
which fire all over the die. To see that the deck catches such a gap, we moved the slice's wire in
the slice 0 window 30 nm up, to 24 nm from the strap, and the deck then reported ``M6.S.1`` there::

    M6.S.1 (46.008,175.236;46.108,175.236)

Places judged real
------------------

Both are class E, in releases 1.0 and 1.1 only. Release 2.0's straps stop 0.2 um outside the
slices.

=============================================  =====  ==============================================
Router's marker, um                            Layer  Objects
=============================================  =====  ==============================================
(46.008, 175.182) to (46.115, 175.236)         M6     top VDD strap from x = 46.008 um, ``u_slice0``
                                                      wire of ``net2834`` to x = 46.108 um, 54 nm apart
(607.608, 175.182) to (607.859, 175.236)       M6     top VDD strap from x = 607.608 um, ``u_slice6``
                                                      wire of ``net2834`` to x = 607.852 um, 54 nm apart
=============================================  =====  ==============================================

They are real metal below the router's rule and above the kit's, so no DRC with the kit's deck
would flag them, sampled or whole. Whether the sign-off's own deck has a rule for wide M6 was not
looked at.

Runs table
----------

The ``drc`` column of ``runs/runs.csv`` held the router's count on route rows and the sign-off's
figure on sign-off rows, and at the release tops it read 0 while the router left three markers.
It is now two columns. ``router_markers`` is the router's counted markers left on the row's layout
(uncounted ones not included), and ``signoff_drc_sampled`` is the sign-off's judged DRC markers on
its sample of windows. Each earlier figure stays in the column of its row's stage. Figures are
added where a run record gives them for the row's layout, or for a layout that a record finds equal
byte for byte. The release 2.0 sign-off reports give, for each of its five configurations::

    drc_violations 0, router_violations 0
    windows: 282 of 1406 at each top, 36 of 96 at each slice

Its ``router_violations`` is 0 at release 1.0's top and at the ECO top too, since its routing check
leaves supply wires to its DRC.

Not checked
-----------

- The router's check also prints that by a stricter reading 4,840 line ends are staggered or near a
  block and 1,625 cuts sit at tight line ends at release 1.0's top (4,826 and 1,686 at the grade's).
  These are not among the 289 and were not looked at.
- OpenROAD's own check of release 1.0's routed DEF, with the kit's LEFs, gave 562 markers of other
  kinds on signal nets (181 end-of-line keep-outs on M3, 52 corner spacings on M2 and others), where
  the router counts none. It reads these LEF rules otherwise, and the markers were not judged.
- The sign-off's DRC deck was not run on these places, nor read.
- Only M2, M5, M6 and the V5 and V6 cuts were compared with the slices' metal. The kit deck ran on
  nine windows, not on whole slices.
- The release 1.0 and 1.1 build folders themselves are not on this machine. We read the release 2.0
  rebuild, whose DEFs match their digests.
