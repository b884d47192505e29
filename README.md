# Bobolink-QU

Bobolink-QU is the hardware queue unit of one GPU processing cluster. It holds 32 ring queues of
64 entries of 64 bits and lets warps on the cluster's eight cores push and pop them, one push and
one pop per cycle across the unit, at 1.0 GHz (releases 2.0 to 2.2) or 937.5 MHz (releases 1.0
and 1.1) on ASAP7. Eight hardened queue slices (`qu_slice`, each with two 128x64 register-file
macros and an 80-entry waiter table) sit in a row above a shared top (`bobolink_qu`), which holds
the atomic sequencer, the push and pop crossbars, the full/empty notifier, the network ingress and
the register-ring client. The thermal and droop sensor sits in a bay between slices 3 and 4.

## Status

| Release | Configurations | State |
|---|---|---|
| 1.0 | `qu_slice`, `bobolink_qu` | signed off (tag `v1.0`) |
| 1.1 | `bobolink_qu_eco1` | signed off (tag `v1.1`) |
| 2.0 | `qu_slice_1000`, `bobolink_qu_1000` | signed off (tag `v2.0`); the slice signed off again with the release bars on this build (`eco3_event_mend`) |
| 2.1 | `bobolink_qu_1000_eco2` | signed off (tag `v2.1`); release 2.2 replaces it as a drop-in |
| 2.1.1 | `bobolink_qu_1000_eco3` | not signed off: every check passes but the restored reset bound, which release 2.1's layout misses by 110 ps, so its runs end OPEN (`--record`) and FAIL (release bars) (below) |
| 2.2 | `qu_slice_lp`, `bobolink_qu_lp` | signed off with the release bars (tree of `f574b06`, tag `v2.2`), the release to use at 1.0 GHz: release 2.1's function with late change 3, at 96.9 mW (below) |

Every release rebuilds from committed files. On a new machine make rebuilt releases 1.0 to 2.1, and
`make release-digests` found all six routed DEFs equal to `runs/release.sha256`.

## Release 2.2

![Routed top of release 2.2, build of 1daa42d](doc/images/lp_routed.png)

Release 2.2 is release 2.1's function, NET_CONTROL included, built afresh from synthesis to GDS for
power at 1.0 GHz, as a drop-in for release 2.1: the same outline, ports, pin order, pin shapes
(supply pins included), sensor bay, bump map, clocks and budgets. Its RTL is release 2.1's patched
copy with late change 3, plus `lp/rtl.patch`, which gates each register-file port's clock with its
registered enable, since the macros' clock pins drew 88 of the unit's 179 mW on every edge, enabled
or not. It builds in `build/lp` (`flow/lp.mk`) with late change 3's constraints, release 2.0's slice
pins, a top grid laid against release 2.0's slice abstract, and recovery stages after route at both
levels. Its configurations are `qu_slice_lp` and `bobolink_qu_lp` (plan, Power recovery at 1.0 GHz;
run record `power_recovery`).

Release 2.2 is signed off: `qu_slice_lp` and `bobolink_qu_lp` both end in SIGNOFF PASS with the
release bars (30 and 31 checks passed, record passing), on the build of `1daa42d` from the tree of
`f574b06` (tag `v2.2`). The whole unit draws 96.86 mW on the workload at SS, 64.1 mW under the 161 mW
goal. An earlier top with late change 3 missed hold at FF by 1.8 ps in its sign-off. In the top
that make now builds, ends fed from an input keep 10 ps of hold where their setup allows, and the
grid is laid against release 2.0's slice abstract, so that the abstract equals release 2.1's in
every shape and `make handoff-2.2` delivers it (run record `power_recovery`, Hold at the inputs, and
release 2.1's grid).

## Release 2.2: targets and results

Figures come from the layout that make builds from `1daa42d` on (slice route.def `e590b5ae`, as
in the first layout; top route.def `3be149ae`), its own checks, and its sign-off runs:
`qu_slice_lp` with the release bars (`2d291ca`), `bobolink_qu_lp` with `--record` and with the
release bars (both `f574b06`; later commits change documents and one comment of the recovery
stage, which rebuilt the same routed DEF), or from the run named. The baseline is release 2.1 measured again
with its slice inside release 2.1's top RTL and bench (`qu_slice_1000_r21`,
`bobolink_qu_1000_eco2_r21`).

| Target | Limit | Result | Run (record in `runs/`), commit |
|---|---|---|---|
| Whole unit, workload at SS, 1.0 GHz | at most 161 mW (locked goal) | 96.86 mW by the power check of the top's sign-off (PASS: the top's own cells 18.55 mW, 8 x 9.683 mW from `qu_slice_lp`'s run, the sensor's 0.84 mW, `levels` passing in the same run); 81.9 mW below the baseline | `power_recovery`, `f574b06` |
| Baseline | measured | 178.76 mW, `levels` passing with the slices at 19.96 mW (release 2.1's released figure 179.2 mW, slices at 20.02 mW on release 1.1's bench) | `power_recovery`, `f825178` |
| Slice, workload at SS | aim 18.0 mW | 9.68 mW (baseline 19.96): register files' Liberty power 0.71 mW (was 11.02), standard cells 2.57 mW, 2 x 3.2 mW added; signed off again with the release bars on the same DEF (SIGNOFF PASS, 30 passed, record passing) | `qu_slice_lp`, `power_recovery`, `c5b1185` (record), `2d291ca` (release bars) |
| Output ports against release 2.1 | equal on every cycle of every bench run | 54 ports before every edge of `clk` and `ring_clk`, 12 runs at 1.0 ns, equal to release 2.1.1's; the comparison fails on a planted change that every bench run passes | `make compare-ports-lp compare-ports-lp-fault` (in CI), `f574b06` |
| Throughput, pop latency | 64 Gb/s each way, at most 12 cycles | 64 Gb/s push and pop, 9 cycles | `qu_slice_lp`, `bobolink_qu_lp` (bench), `f574b06` |
| Mutants, coverage | 85% (70% control) with mutants in the changed lines; 90% of lines and branches | slice 30 of 30 (control 19 of 20), top 29 of 30 (20 of 20), one drawn mutant in the changed lines at each level, both caught, and four fault cases of the gates; lines 100%, branches 97.4% and 98.7% | `qu_slice_lp`, `bobolink_qu_lp`, `79e0a10` |
| Slice timing, sign-off | 0 ps or more | setup +35.8 ps (SS), hold +6.5 ps (FF) | `qu_slice_lp`, `2d291ca` |
| Top timing, sign-off | 0 ps or more | setup +9.0 ps (func, SS), hold +3.5 ps (func and scan_shift, FF); SIGNOFF PASS with `--record` (30 passed) and with the release bars (31 passed, record passing); our own final timing +6.9 / +7.1 ps | `bobolink_qu_lp`, `power_recovery`, `f574b06` |
| Hold at the inputs | every end fed from an input at 10 ps or more in our timing, where setup keeps 10 ps | two ring data ends took a buffer; `credits[3]` and `credits[4]` took none, since their setup (+13.0 and +13.4 ps) would fall below 0; a sign-off run of the slack check alone on the first top with the rule passed (setup +4.2, hold +2.3 ps) where that top had missed hold by 1.8 ps | `flow/top/recover.tcl`, `power_recovery`, `401d4ac` |
| Flat timing, both modes, SS and FF | 0 ps or more, aim +5 ps | setup +6.8 ps func SS, +612.0 ps scan_shift SS; hold +7.7 ps func FF, +7.8 ps scan_shift FF (release 2.1: +11.2, +601.9, +0.1, +5.0) | `make handoff-2.2` (flat timing with late change 3's constraints), `adc542f` |
| Clock | top's `clk` registers within 40 ps at SS (aim), port registers within 50 ps | top registers 760.8 to 799.0 ps in final timing at SS, 38.2 ps apart (40.0 ps at global route; the first layout 90.2 ps); port registers 767.8 to 790.6 ps, 22.8 ps; slice tree 287.5 to 324.4 ps, as the first layout | `make lp-top-final-timing` (balance), `power_recovery`, `1daa42d` |
| Hold buffers | at most 5% of each level's placed cells | slice 936 of 21,985 (4.3%); top 2,196 of 63,199 placed cells other than fillers, taps and end caps (3.5%), 616 taken out by the recovery stage | `power_recovery`, `1daa42d` |
| IR drop, SLVT | 0.5% slice, 2.0% top; at most 35% | slice 0.18%; top 1.29% (8.2 mV); SLVT of the routed levels' logic cells 1.1% slice, 4.5% top (placed: 3.1% and 6.5%) | `qu_slice_lp`, `bobolink_qu_lp`, `make lp-slice-check-route lp-top-check-route lp-check-floorplan`, `1daa42d` |
| Router markers | none of any class found real | 0 at both levels' final routes, so the marker check has nothing to judge; its fault case makes its own markers at the slices' edges and fails on a slice shape moved to 20 nm (M4.S.1) | `make lp-marker-drc lp-marker-drc-fault`, `f574b06` |
| Spares | about 1% of the top's cells, on the spine | 640 in 16 clusters, as release 2.0 | `make lp-top-check-route`, `1daa42d` |
| Top abstract against release 2.1 | equal in outline, obstructions and every pin shape, supply pins included | equal: outline, obstructions on 15 layers, 1,596 signal pins and their order, and all 76,763 VDD, 76,808 VSS and 27 VDDA shapes; the grid is laid against release 2.0's slice abstract | `make handoff-2.2 handoff-faults-2.2`, `adc542f` |
| Earlier releases unchanged | routed DEFs byte for byte; CI guard on shared stages | all six released routed DEFs rebuilt equal after the grid and constraint changes, late change 3's routed DEF unchanged; `make stage-guard` renewed on 94 stages and failing on three planted changes | `make release-digests stage-guard stage-guard-fault`, `19bf91f` |
| CI | about 20 minutes | 30 passed, 0 failed, in 28.9 minutes (1,735 s) beside two sign-off runs of tops; lanes 28.9, 27.6 and 28.9 minutes; the mutant draws (release 1.1 14.4, late change 3 11.0, top 8.9 and release 2.2 7.8 minutes) keep it over the 20-minute aim | `.ci/run` with an empty HOME on a clean clone of `f574b06` |

Open in release 2.2:

- The release run of all nine configurations from one kept build has not been made: release 2.2
  was signed off level by level, slice first, from the kept build.
- The recovery stages sized little: at the slice every move was taken back (two enables of the
  waiter table's gates end at 4.9 ps against the 5 ps margin), and at the top its rounds resized 29
  cells for setup. The saving beyond the register files is the surplus hold buffers.
- Two mutants survive (waiter table `pick_valid`, ring client `event_pulse` reset), both release 2.1's.
- Release 2.2's timing models differ from release 2.1's in almost every arc (3,088 of 3,094 by more
  than 2 ps at SS), as a new layout does.
- The GDS merge writes its time into the file, so a rebuilt slice GDS no longer matches its sign-off
  report, though its DEF is unchanged; the slice was signed off again for that reason.

## Release 2.1.1

![Patch area of release 2.1.1: the two spares and their new nets](doc/images/eco3_patch.png)

Release 2.1.1 is release 2.1 with late change 3, made in metal only on release 2.1's routed top.
Release 2.1's notifier could send a second event flit with the state that the first one already
carried, when a queue's full or empty flag changed in the cycle in which its flit was chosen. The
notifier now clears a queue's pending event whenever its flit is sent. The change is 32 pin moves
and two spares (an AND2 and an OA21 in cluster 5): no cell is added, removed, resized or moved,
and the abstract is release 2.1's byte for byte. Its RTL, interface and bench changes are the
patches of `eco3/` over release 2.1's patched copy, its configuration is `bobolink_qu_1000_eco3`,
and it builds in `build/eco3` from release 2.1's routed top (plan, Late change 3; run record
`eco3_event_mend`).

Its constraints also count the 0.9 ns bound on the raw resets from the port, as every other bound
is counted. Releases 2.0 and 2.1 counted it from the capturing clock's arrival, which added its
insertion (about 730 to 850 ps at SS). On release 2.1's layout `rst_n` reaches the core domain's
registers up to 1,011 ps after the pin, so release 2.1.1 misses the restored bound, and its
sign-off ends OPEN on that one item. Release 2.2, laid out afresh with the same constraints and
late change 3, meets the bound and is signed off.

## Release 2.1.1: targets and results

Figures come from the build of `c21fa11` (whose routed DEF the later commits rebuild unchanged)
and its sign-off run with `--record` (run record `eco3_event_mend`), or from the run named.

| Target | Limit | Result | Run (record in `runs/`), commit |
|---|---|---|---|
| One event flit per change window | a repeat of a queue's state never sent | `event_once` passes on the mend and fails on release 2.1's notifier (each of its three parts alone); bench 16 of 16, 64 Gb/s each way, 9 cycles | `make bench-eco3`, `eco3_event_mend`, `1e673c8` |
| Metal-only change | no cell added, removed, resized or moved | 0, 0, 0, 0 (the sign-off's frozen check against release 2.1, base layers, placement, clock tree and V6 to M9 kept); 2 spares used, 32 released pins moved, 69 nets touched | `eco3_event_mend` (frozen), `c21fa11` |
| Masks changed against release 2.1 | fewer is better; M7 and above never | 11: M1 to M6 and V1 to V5 | `make eco3-masks`, `5e9ddf1` |
| Patched netlist against patched RTL | proved equal | synthesized and routed ECO netlists both equivalent | `make lec-eco3-synth lec-eco3-route`, `c21fa11` |
| Abstract and models against release 2.1 | equal pins; arcs listed | LEF equal byte for byte; 3,094 arcs, largest change 1.31 ps at SS, 0.87 TT, 1.09 FF | `make eco3-abstract`, `c21fa11` |
| Raw reset bound from the port | 0.9 ns | missed: sign-off -109.6 ps on 134 endpoints at SS (our timing -128.9 ps on 419, latest at 1,011 ps); `ring_rst_n` +458.9 ps; open in `tb/pending` | `eco3_event_mend`, `make eco3-resets`, `c21fa11` |
| Top setup, func, SS / hold, FF | 0 ps or more | `clk` paths +12.5 ps / +6.6 ps in our own timing (release 2.1: +12.9 / +8.1); sign-off hold +7.3 ps | `make eco3-final-timing`, `eco3_event_mend`, `c21fa11` |
| Flat timing, both modes, SS and FF | 0 ps or more | func setup SS -128.9 ps (the reset miss; the slices' boundaries +9.1 ps or more), func hold FF +0.3 ps, scan_shift +601.9 / +5.3 ps | `make eco3-flat-timing`, `c21fa11` |
| Mutants, faults, coverage | 85%; each fault caught; 90% | mutants pass (survivor 29, release 2.1's); faults 28 of 28 with the released notifier; lines 100%, branches 98.7% | `eco3_event_mend`, `c21fa11` |
| Power, IR drop | none set; 2.0% | 179.18 mW, as release 2.1; IR passes | `eco3_event_mend`, `c21fa11` |
| CI | about 20 minutes | 30 passed, 0 failed, in 26.9 minutes (1,615 s) beside a top's sign-off run; late change 3 adds its bench and coverage (2.8 minutes) and synthesis proof (29 s), and its mutants (9.4 minutes) take the place of release 2.1's; the mutant lanes keep it over the 20-minute aim | `.ci/run` with an empty HOME on a clean clone of `b2f04d5` |
| Sign-off, `bobolink_qu_1000_eco3` | SIGNOFF PASS with the release bars | with `--record`: SIGNOFF OPEN, 30 passed, open slack (the reset bound); with the release bars: SIGNOFF FAIL, 31 passed (record among them), failed slack, the same open item, which the release bars do not allow | `eco3_event_mend`, `c21fa11` (record), `5df8ccb` (release bars) |

## Release 2.1

![Patch area of release 2.1: the new nets between the ring client and the notifier](doc/images/eco2_patch.png)

Release 2.1 is release 2.0 with late change 2: NET_CONTROL (0x120), which holds event flits from
reset until software has written CLUSTER_ID and released them, and shows whether any are waiting.
Release 2.0's base-layer masks are made, so the change is made in metal only on release 2.0's routed
top, with 26 of the 640 spare cells that release 2.0 placed on the spine: no cell is added, removed,
resized or moved. The RTL, interface and bench changes are the patches of `eco2/`, applied over
release 1.1's patched copy, and the configuration is `bobolink_qu_1000_eco2`. The ECO builds in
`build/eco2` from release 2.0's routed top, which make rebuilds and checks against its digest, and
the picture above shows its new wiring (plan, Late change 2; run record `eco2_event_hold`).

All six configurations are signed off. `make signoff` from a clean clone beside the lock (built
at `941a68b`, signed off at `bc1ae2b`) rebuilt every level of every release, matched the released
DEFs to their digests, and ended in SIGNOFF PASS with the release bars for `qu_slice`,
`qu_slice_1000`, `bobolink_qu`, `bobolink_qu_eco1`, `bobolink_qu_1000` and
`bobolink_qu_1000_eco2` (run record `signoff_release_2_1`, tag `v2.1` on `bc1ae2b`). The reports of
the last two were lost after the run (the record says how); their figures here come from release
2.1's first sign-off run. Signed off again from the release run's kept build, the grade's slice
passed with the release bars, and both tops passed every check but faults, which stopped on a full
disk; their second runs are in progress (run record `signoff_release_2_1`).

## Release 2.1: targets and results

Figures come from the ECO's build (`b35b181` and later commits, whose ECO databases are equal),
from its first sign-off run with `--record` (run record `eco2_event_hold`) or from the run named. Release 2.0's
figures are in the next section.

| Target | Limit | Result | Run (record in `runs/`), commit |
|---|---|---|---|
| Metal-only change | no cell added, removed, resized or moved, fill included | 0, 0, 0, 0 (the sign-off's frozen check, with base layers, placement, pins, pin order, outline and the layers V6 to M9 kept); 57 nets rerouted; 26 spares used, 19 released pins moved | `eco2_event_hold` (frozen check of the first sign-off run), `a0b3d44` |
| Masks changed against release 2.0 | fewer is better; M7 and above never | 11: M1 to M6 and V1 to V5; base layers, V6, M7, V7, M8, V8, M9 unchanged; the comparison fails on a GDS with one flop moved | `make eco2-masks eco2-masks-fault` in `eco2_event_hold`, `b35b181` |
| Patched netlist against patched RTL | proved equal | synthesized netlist and routed ECO netlist (chains stitched, `scan_en` 0) both equivalent | `make lec-eco2-synth lec-eco2-route` in `eco2_event_hold`, `b35b181` |
| Top setup, func, SS / hold, FF, routed, sign-off | 0 ps or more | +14.0 ps / +7.3 ps (release 2.0: +13.9 / +7.3) | `eco2_event_hold` (first sign-off run), `a0b3d44` |
| Static IR drop, power, SLVT share | 2.0%; none set; at most 35% | VDD 1.41% at `u_slice6`, VSS 1.40%, VDDA 0.12%; 179.2 mW on the workload at SS (release 2.0: 179.2 mW); SLVT 3.7% of the top's cells | `eco2_event_hold` (power and IR renewed with the slice's run), `make eco2-check-route`, `20c3ee0` |
| Top setup, func, SS / hold, FF, routed, own timing | 0 ps or more | +12.9 ps / +8.1 ps func, +9.4 ps scan_shift (release 2.0: +15.3 / +6.8 / +9.4) | `make eco2-final-timing` in `eco2_event_hold`, `b35b181` |
| Flat timing, both levels, both modes, SS and FF | 0 ps or more | setup +11.2 ps (func, SS), +601.9 ps (scan_shift, SS); hold +0.1 ps (func, FF), +5.0 ps (scan_shift, FF) | `make eco2-flat-timing` in `eco2_event_hold`, `b35b181` |
| EVENT_HOLD and EVENT_WAITING crossings | one cycle at 1.0 ns | setup +47.5 and +32.8 ps at SS, hold +202.3 and +163.4 ps at FF, neither registered | `make eco2-paths` in `eco2_event_hold`, `b35b181` |
| Sinks of the touched clock leaf, hold at FF | 0 ps or more | new flop +61.1 ps, the other 21 sinks +22.7 ps or more | `make eco2-paths` in `eco2_event_hold`, `b35b181` |
| New flop on an ungated leaf, in scan | leaf with no clock gate; chain check and shift pass | `clknet_leaf_8_clk_trunk001_out_leaf_out` (buffers only to `clk`); chain 16 5,363 flops, inverting; 20 chains shift with 0 mismatches; set by reset in the four-state run | `make eco2-check-route eco2-scan-shift eco2-four-state` in `eco2_event_hold`, `b35b181` |
| Router's own markers on the ECO route | none of any real class | 0 counted; 23 uncounted, release 2.0's, of classes found not real | `eco2_event_hold`, `router_uncounted_markers`, `b35b181` |
| Spares left for a next change | listed | 614 of 640, clusters 0, 1 and 6 to 15 whole | `make eco2-spares` in `eco2_event_hold`, `b35b181` |
| Bench at 1.0 ns with NET_CONTROL | every run passes | 12 runs pass, three of them new (`hold_waiting+hold_reset+hold_ring_reset`, `hold_answers+hold_edges`, `net_control_regs+net_control_busy+net_control_quiet`); gate-level runs of the synthesized netlist pass from four start states | `eco2_event_hold` (first sign-off run: bench, gatesim), `a0b3d44` |
| Throughput, pop latency | 64 Gb/s each way, at most 12 cycles | 64 Gb/s push and pop, 9 cycles | `eco2_event_hold` (first sign-off run: goals), `a0b3d44` |
| Mutants, coverage | 85% (70% control), 90% of lines and branches | 29 of 30 (control 20 of 20), one mutant in the changed lines; lines 100%, branches 98.7% | `eco2_event_hold` (first sign-off run), `a0b3d44` |
| Abstract and models against release 2.0 | equal outline and pin shapes; arcs listed | LEF equal in outline, obstructions and every pin shape, supply pins included; 3,094 arcs each corner, 18 beyond 2 ps at SS (`ring_clk` minimum period +134.8 ps, inputs of cores 0 and 1 up to 12.3 ps) | `make handoff-2.1 handoff-faults-2.1`, integration notes (Release 2.1), `b6a729f` |
| CI | about 20 minutes | 22 passed, 0 failed, in 30.4 minutes (1,825 s) beside the release run's builds, in three lanes; the mutants' lane is the longest, now with four draws (top 9.0, release 1.1 10.6, release 2.1 8.1, slice 2.7 minutes), so release 2.1's draw costs about 8 minutes over the 20-minute aim | `.ci/run` with an empty HOME on a clean clone of `bc1ae2b` |
| Sign-off, `bobolink_qu_1000_eco2` | SIGNOFF PASS with the release bars | first run (`--record`): 29 checks passed, `levels` and `faults` failed for reasons of the build and the configuration, both mended since; release run: SIGNOFF PASS with the release bars, 32 checks passed | `eco2_event_hold`, `a0b3d44`; `signoff_release_2_1`, `bc1ae2b` |

Weaknesses of release 2.1:

- The flat hold margin at FF is +0.1 ps (release 2.0: +8.6 ps) on the output `net_in_credit`, and
  +5.0 ps in scan_shift. The path is unchanged: the output budgets count from the register nearest
  the mean clock arrival, which the constraints pick as they are read, and the new sink and the
  rerouted leaf moved that pick to a register whose FF clock is 9.3 ps later.
- The setup margin of the top's own timing fell from +15.3 to +12.9 ps, on the notifier's test for
  waiting events, which now passes the hold gate; three placements of that gate were timed and the
  best taken.
- The timing models' arcs of eight inputs of cores 0 and 1 moved by up to 12.3 ps at SS, through
  coupling to the patch's new wires. The 15.7 ps first listed for `core7_rsp_tag[6]` was a
  comparison of one table at two loads, because the model writer chose its load points anew; read
  at the same loads the arc moves by 0.5 ps (integration notes, Release 2.1). The models of release
  2.1 replace release 2.0's at the chip.
- Chain 16 is one flop longer and inverting, which the test program must take.
- Software that does not know NET_CONTROL gets no event flits, and a request 1 to 7 ring cycles
  after a 0x120 access answers BUSY (interface specification, NET_CONTROL).
- The weaknesses of release 2.0 below hold for release 2.1 too, since its cells, clock trees and
  grid are release 2.0's.

## Release 2.0

![Routed top of release 2.0](doc/images/grade_routed.png)

Release 2.0 is the speed grade for 1.0 GHz: release 1.1's function (release 1.0 with SENSOR_PEAK)
built afresh from synthesis to GDS at a 1.0 ns core clock, as a drop-in replacement for release
1.1 with the same outline, ports, pin order, sensor position and bump map. Its RTL and bench are
release 1.1's, the bench run at `+period_ns=1.0`, and its configurations are `qu_slice_1000` and
`bobolink_qu_1000`. It builds in `build/g1000` with the release's scripts, its own constraints
(`constraints/*_1000.sdc`) and the settings of `flow/grade.mk`, each of which is off in the
releases (plan, Speed grade 1.0 GHz; run record `grade_1000_implementation`). Releases 1.0 and 1.1
keep rebuilding byte for byte: `make signoff` compares their routed DEFs with the digests of
`runs/release.sha256`, and CI compares the released slice's placed DEF with its digest (run record
`release_digests`).

All five configurations are signed off. `make signoff` from a clean checkout (built at
`6eb57d9`, signed off at `5805876`, which adds only run figures and a comment) rebuilt every level
of every release, matched the released DEFs to their digests, ran the project's own checks, and
ended in SIGNOFF PASS with the release bars for `qu_slice`, `qu_slice_1000`, `bobolink_qu`,
`bobolink_qu_eco1` and `bobolink_qu_1000` (run record `signoff_release_2_0`, tag `v2.0` on
`5805876`). The grade's first whole top run, which wrote its record, had failed drc and lvs on a
GDS merged from an earlier route and not remade; the release run's GDS, merged by make from the
final route, passed both.

### Release 2.0: targets and results

Figures come from the grade's sign-off runs (the first, on the build of `839be32`, and the release
run `signoff_release_2_0`, whose clean rebuild gave the same routed DEFs and figures within the
record), from the project's own checks on that build, or from the run named.

| Target | Limit | Result | Run (record in `runs/`), commit |
|---|---|---|---|
| Core clock | 1.0 ns | 1.0 ns in func, `ring_clk` 10 ns, `sensor_clk` 50 ns, shift 10 ns | `signoff_release_2_0` (sdc), `5805876` |
| Push and pop throughput | 64 Gb/s each way | 64.0 Gb/s push, 64.0 Gb/s pop | `signoff_release_2_0`, bench run `workload`, `5805876`; CI step `bench-1000` |
| Pop latency, uncontended | at most 12 cycles | 9 cycles | `signoff_release_2_0`, bench run `basic+latency`, `5805876` |
| Mutants caught | 85% (70% control) | slice 29 of 30 (control 19 of 20), top 29 of 30 (control 20 of 20) | `signoff_release_2_0`, `5805876` |
| Coverage | 90% of lines and branches | slice 100% and 97.4%, top 100% and 98.7% | `signoff_release_2_0`, `5805876` |
| Slice setup, func, SS / hold, FF, routed | 0 ps or more | +30.9 ps / +10.8 ps | `signoff_release_2_0`, `5805876` |
| Top setup, func, SS / hold, FF, routed | 0 ps or more | +13.9 ps / +7.3 ps func, +8.9 ps scan_shift | `signoff_release_2_0`, `5805876` |
| Flat timing, both levels, both modes, SS and FF | 0 ps or more | worst setup +8.2 ps (func, SS), worst hold +8.6 ps (func, FF); every slice copy +15.9 ps or more | `make grade-flat-timing` in `signoff_release_2_0` and `grade_1000_implementation`, `5805876` |
| Slice port budgets | derived for 1.0 ns | 515 ps park inputs, 650 ps other ports, from flat timing split at the slice's edge | flat timing with `FLAT_BUDGETS=1` in `grade_1000_implementation` (plan, Speed grade 1.0 GHz), `d6c83d9` |
| Crossing and reset bound | at most 0.9 ns | crossings 0.9 ns (`set_max_delay -ignore_clock_latency`); resets 0.9 ns counted from the capturing clock's arrival, so their bound is longer by its insertion (about 730 to 850 ps at SS); release 2.1.1 restores the stated bound | `signoff_release_2_0`, sdc, `5805876`; `eco3_event_mend` |
| Sizes | none set | slice 18,201 cells at synthesis, 21,735 placed; top 50,382 and 64,190 | `signoff_release_2_0`, `5805876` |
| Hold buffers | at most 5% of each level's placed cells | top 2,594 (4.0%), slice 851 (3.9%) | `make grade-cell-accounting` in `grade_1000_implementation` (run 3), `5805876` |
| SLVT share | at most 35% | slice 0.5%, top 3.7%, routed | `make grade-slice-check-route grade-top-check-route` in `signoff_release_2_0`, `5805876` |
| Static IR drop, slice | 0.5% | 0.28% | `signoff_release_2_0`, `5805876` |
| Static IR drop, top | 2.0% | VDD 1.41% at `u_slice6`, VSS 1.41% at the spine's clock buffers, VDDA 0.12% (release 1.1: VSS 1.87%) | `signoff_release_2_0`, `5805876` |
| SRAM power for IR drop | 3.2 mW each | as the limits give | locked limits, `signoff_release_2_0`, `5805876` |
| Power, workload at SS | none set | slice 20.0 mW, whole unit 179.3 mW | `signoff_release_2_0`, `5805876` |
| Router's own markers | none | 0 at the top (route and hold ECO), 0 at the slice | `grade_1000_implementation` (run 3), `5805876` |
| Clock insertion, top's `clk` registers | as short as the slices' tree allows | mean 730 ps at SS and 426 ps at FF (sign-off); our own timing 734 to 818 ps at SS, 416 to 481 ps at FF; the slice's own tree 294 ps at SS | `signoff_release_2_0` (clocks), `make grade-top-final-timing` in `grade_1000_implementation`, `5805876` |
| Port registers against their mean | 50 ps (sign-off) | 17.7 ps at SS | `signoff_release_2_0`, clocks, `5805876` |
| Spare cells | about 1% of the top's cells, placed by the flow | 640 spare cells and 80 tie cells in 16 clusters on the spine, below the keep-out | `make grade-cell-accounting grade-top-check-route` in `grade_1000_implementation`, `5805876` |
| Scan chains | along the clock tree | 20 chains, 16,520 flops; chain 19 along the trees of `ring_clk` and `sensor_clk` | `make grade-top-check-route grade-scan-shift-top` in `signoff_release_2_0`, `5805876` |
| Outline, pins, sensor, bumps | as release 1.1 | equal to release 1.1's abstract in outline, obstructions and all 1,596 signal pins, in order | `make handoff-2.0` on the build of the grade (integration notes, Release 2.0), `726bfbe` |
| Sign-off, `qu_slice_1000` and `bobolink_qu_1000` | SIGNOFF PASS with the release bars | SIGNOFF PASS, 29 and 30 checks passed, `levels`, `faults` (2 of 2, 19 of 19) and `record` among them | `signoff_release_2_0`, `5805876` |
| Releases 1.0 and 1.1 in the same run | SIGNOFF PASS, DEFs byte for byte | SIGNOFF PASS for `qu_slice`, `bobolink_qu` and `bobolink_qu_eco1` with the release bars; the three routed DEFs equal their digests | `signoff_release_2_0`, `5805876` |
| Top timing audit against its time-out | within the time-out | 61 minutes into the grade top's release run (73 for the ECO top, the longest) against 180 minutes | `signoff_release_2_0`, `5805876`; `signoff_timeouts` |

Weaknesses of release 2.0:

- The slices' own clock tree stays at about 300 ps at SS, and the top's registers at about 730 to
  760 ps, after three attempts to shorten it (moving and upsizing the clock gates, stronger cells
  and larger clusters, a looser slew aim). The 5% derates on that insertion still cost every port
  path about 108 ps at SS and set the port-input hold group (1,337 buffers, release 1.0 1,651).
- The top's `clk` registers spread over 83 ps at SS in our own timing (734 to 818 ps), where
  release 1.0's spread over 31 ps. The late ones are 548 registers behind the sequencer's slot
  clock gates at the taps beside the sensor bay (`u_sequencer.g_slot[2]` up to 818 ps), whose
  gated branches come out late, and the clock balance only delays branches that are early. The
  sign-off's port skew (17.7 ps against 50) and every slack pass, but the 40 ps that release 1.0
  aimed at is missed at the top.
- The top's setup margin at sign-off is +13.9 ps and the flat margin +8.2 ps, on the network input
  `net_in_flit[20]`.
- The grade's top supply pins differ from release 1.1's in shape (the grade's own grid), while the
  outline and signal pins are equal.
- The release run's clone had no lock beside it, so its lock checks read N/A; `signoff lock` passed
  in the project's checkout. Release 2.1's release run ran beside the lock.
- The grade's top route leaves 23 markers that the router does not count: VSS beside slice
  blockage edges on M6 (22) and a VSS rail end at the sensor's keep-out on M2 (1). None is a spacing
  or short in metal (run record `router_uncounted_markers`).


## Releases 1.0 and 1.1

![Routed top level of release 1.0](doc/images/top_routed.png)

![Routed slice of release 1.0](doc/images/slice_routed.png)

Release 1.1 (tag `v1.1`, commit `6c072ea`) is release 1.0 with late change 1: SENSOR_PEAK, a
clear-on-read peak register of the sensor readings at ring address 0x018, made as an ECO on release
1.0's routed top (run record `eco1_sensor_peak`). Release 1.0's RTL and scripts are unchanged; the
change is the patches of `eco/`, and its own sign-off configuration is `bobolink_qu_eco1`, with the
top's limits and a [frozen] table against release 1.0's routed top. `make signoff` from a clean
checkout of `6c072ea` rebuilt release 1.0 byte for byte, applied the ECO and ended in SIGNOFF PASS
for `qu_slice` and `bobolink_qu` with the release bars and for `bobolink_qu_eco1` with its first
record; a second sign-off of the ECO top on that build, with the release bars and that record, ended
in SIGNOFF PASS too (run record `signoff_release_1_1`). All three are signed off. The top's
time-outs are tripled (`patience = 3`), since its timing audit took 54 to 76 minutes in the
sign-off's own runs (run record `signoff_timeouts`).

Release 1.0 (tag `v1.0`, commit `10f9e78`) is signed off at both levels. `make signoff` from a
clean checkout of that commit rebuilt both levels from synthesis and ran the whole sign-off of
`qu_slice` and then of `bobolink_qu` with the release bars: both end in SIGNOFF PASS, in `func` and
`scan_shift` at SS, TT and FF on extracted parasitics (run record `signoff_release`). That layout
comes from a rework of the clock tree, the scan order and the hold margins at their causes (run
record `closure_rework`). The RTL is frozen at `8f1caf9`, and the outlines are fixed as sign-off
goals. The list of open items, `tb/pending`, is empty.

![Routed top of release 1.1](doc/images/eco1_routed.png)

![Patch area of late change 1](doc/images/eco1_patch.png)

### Targets and results of releases 1.0 and 1.1

Figures come from the run named in the last column (`runs/` holds each record) on the commit given
there. Sensor and SRAM figures rest on models we wrote (`views/`, `models/`) or on the kit's
typical-only register-file view, and are estimates.

| Target | Limit | Result | Run (record in `runs/`), commit |
|---|---|---|---|
| Pop latency, uncontended | at most 12 cycles | 9 cycles | `signoff_release`, bench run `latency`, `10f9e78` |
| Push and pop throughput | 60 Gb/s each way | 60.004 Gb/s push, 60.004 Gb/s pop | `signoff_release`, bench run `workload`, `10f9e78` |
| Back-to-back reservations on one queue | every cycle | assertion held in all 12 bench runs | `signoff_release`, `10f9e78` |
| Mutants caught | 85% | slice 29 of 30 (control 19 of 20), top 29 of 30 (control 20 of 20) | `signoff_release`, `10f9e78` |
| Coverage | 90% of lines and branches | slice 100% and 97.4%, top 100% and 98.7% | `signoff_release`, `10f9e78` |
| Slice size | about 18,000 cells | 18,140 cells at synthesis, `WAITERS` 80, 21,714 placed (1.20 times) | `signoff_release`, `10f9e78` |
| Top size | about 18,000 cells (estimate) | 49,992 cells at synthesis, 63,421 placed (1.27 times) | `signoff_release`, `10f9e78` |
| Hold buffers | at most 5% of the top's placed cells | top 2,891 (4.6%), slice 935 (4.3%) | `make cell-accounting` on the build of `signoff_release`, `10f9e78` |
| Top clock spread | 40 ps over the top's `clk` registers at SS | 27.6 ps at SS (770 to 797 ps), 25.0 ps at FF; port registers within 11.3 ps of their mean | `signoff_release`, `10f9e78` |
| Slice utilization | 52% at start | 52.4% of the rows placed, cell area 49.8% of the slice routed | `make check-floorplan` in `signoff_release`, `10f9e78` |
| Slice setup, func, SS, routed | 0 ps or more | +29.0 ps | `signoff_release`, `10f9e78` |
| Slice hold, both modes, FF, routed | 0 ps or more | +9.0 ps | `signoff_release`, `10f9e78` |
| Top setup, func, SS, routed | 0 ps or more | +52.5 ps | `signoff_release`, `10f9e78` |
| Top hold, both modes, FF, routed | 0 ps or more | +6.3 ps | `signoff_release`, `10f9e78` |
| Setup and hold flat across both levels, both modes, SS and FF | 0 ps or more | worst setup +33.0 ps (func, SS), worst hold +7.0 ps (func, FF) | `make flat-timing` in `signoff_release`, `10f9e78` |
| SLVT share | at most 35% of logic cells | slice 1.0%, top 4.4%, routed | `make slice-check-route top-check-route` in `signoff_release`, `10f9e78` |
| Static IR drop, slice | 0.5% of the 2.5% | 0.26% VDD, 0.27% VSS | `signoff_release`, `10f9e78` |
| Static IR drop, top, VDD, VSS and VDDA | 2.0% of the 2.5% | 1.50% VDD, 1.87% VSS, 0.12% VDDA, on the assumed bump map with every slice's current | `signoff_release`, `10f9e78` |
| Power, workload at SS | none set | slice 18.8 mW, whole unit 168.8 mW | `signoff_release`, `10f9e78` |
| Sensor keep-out and position | nothing in the keep-out, within 40 um of the centre | nothing in it, 16.8 um from the centre | `make top-check-route` in `signoff_release`, `10f9e78` |
| Outline | about 4:1, fixed at RTL freeze | 733.104 x 183.60 um (3.99:1), fixed at `8f1caf9`, a sign-off goal at both levels | `signoff_release`, goals, `10f9e78` |
| Routing markers (router's own check) | none | 3 M6 metal-spacing markers at the top (VDD against `u_slice0`, `u_slice4`, `u_slice6`), 0 at the slice, not judged by the sign-off (weaknesses below) | reports of the top's route and hold-ECO stages and the slice's route stage, in a rebuild at `b0d2732` whose layouts equal `10f9e78`'s |
| Sign-off, `qu_slice` | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks passed, `record` among them | `signoff_release`, `10f9e78` |
| Sign-off, `bobolink_qu` | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks passed, `levels` and `record` among them | `signoff_release`, `10f9e78` |

Release 1.1 adds late change 1. Its figures come from run record `signoff_release_1_1` on
`6c072ea` unless the row says otherwise.

| Target | Limit | Result | Run (record in `runs/`), commit |
|---|---|---|---|
| Sign-off, `qu_slice` | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks passed, `faults` (2 of 2) and `record` among them | `signoff_release_1_1`, `6c072ea` |
| Sign-off, `bobolink_qu` | SIGNOFF PASS | SIGNOFF PASS with the release bars, 31 checks passed, `faults` (2 of 2), `levels` and `record` among them | `signoff_release_1_1`, `6c072ea` |
| Sign-off, `bobolink_qu_eco1` | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars, 32 checks passed, `frozen`, `faults` (19 of 19), `levels` and `record` among them | `signoff_release_1_1` (second run, on the release build of `6c072ea` with the record of `bf1b07f`) |
| Release 1.0 rebuilt | byte for byte | `route.def` and `9_route.def` equal to release 1.0's (sha256 in the record) | `signoff_release_1_1`, `6c072ea` |
| ECO: no released cell moved | 0 | 0 moved or resized; 1,119 added, 69 removed, 761 nets routed again | `signoff_release_1_1`, frozen, `6c072ea` |
| ECO: cells added by role | none set | 29 registers, 269 cone gates, 101 feed buffers, 640 spare cells, 80 tie cells | `make cell-accounting-eco1`, `06e4cd6` |
| ECO top setup, func, SS / hold, FF | 0 ps or more | +54.7 ps / +6.8 ps func, +10.1 ps scan_shift | `signoff_release_1_1`, `6c072ea` |
| ECO top flat timing, both modes, SS and FF | 0 ps or more | worst setup +33.0 ps (func, SS), worst hold +7.5 ps (func, FF) | `make eco1-checks` in `signoff_release_1_1`, `6c072ea` |
| ECO top mutants and coverage | 85%, 90% | 29 of 30 (control 20 of 20), lines 100%, branches 98.7% with every new line and branch covered | `signoff_release_1_1`, `6c072ea` |
| ECO top IR drop and power | 2.0%, none set | 1.87% (VSS), 168.8 mW | `signoff_release_1_1`, `6c072ea` |
| Top timing audit against its time-out | within the time-out | 75 minutes beside the other top's sign-off, against 180 minutes with `patience = 3` | `signoff_release_1_1`, `6c072ea` |
| CI | about 20 minutes | 19 passed, 0 failed, in 20.8 minutes (1,248 s for the steps) beside two sign-off runs, in three lanes; the mutants' lane (tops 9.6 and 9.1 minutes, slice 2.2) is the longest | `.ci/run` with an empty HOME on a clean clone of `9ec2192` |

Weaknesses that stay:

- The ECO top's release-bar run is a second run on the release build, since a release compares its
  figures with a record and the first record came from the release run itself.
- Late change 1's design file runs `basic` and `latency` as one bench run (`+test=basic+latency`),
  because the sign-off takes at most twelve runs and `sensor_peak` needs its own.
- The spare cells are placed and tied, but no change has used them, so a metal-only edit on them is
  untried. The 29 new flops sit in chain 19 after `last_code[0]` in the order of their names, not
  along the clock tree; chain 19 is now 434 flops and straight, where it was 405 and inverting.
- `ring_rst_n` now reaches the new count flops through the copied reset logic, and its setup to
  `ring_clk` in the timing model grew from 244 to 664 ps at SS, within its 1 ns bound, which
  release 1.1 counts from the capturing clock's arrival and so lengthens by about 91 ps of
  insertion (integration notes, Release 1.1).
- The ECO script repeats the route checks of the release's hold ECO, and the GDS rule of the ECO
  top repeats the release's, since release 1.0's scripts stay as they are.
- The ECO top keeps release 1.0's three M6 spacing markers (below), since the ECO routes only its
  own nets again.

- The top's route leaves three M6 Metal Spacing markers in the router's own check, between the top's
  VDD and `u_slice0`, `u_slice4` and `u_slice6`, at (46.01, 175.18), (402.95, 132.04) and (607.61,
  175.18) um. The route stage's later passes found no signal net to route again at them
  (`route: pass 2 routes 0 nets again`). The top's route and hold-ECO stages print the count and
  keep the routed database for the sign-off to judge, where the slice's route stage stops on any
  marker. The sign-off's routing check leaves spacing between supply wires to its DRC, which checks
  a sample of windows, so these markers were never judged. They stay in releases 1.0 and 1.1, whose
  layouts are kept byte for byte. Two of them are real metal: at `u_slice0` and `u_slice6` the top's
  0.288 um VDD strap ends 54 nm above the slice's M6 wire of `net2834`, under the router's 72 nm
  rule for wide M6 and over the kit's 32 nm (M6.S.1). The one at `u_slice4` lies against the
  slice abstract's bloated obstruction, 0.31 um from any slice metal (run record
  `router_uncounted_markers`).
- The same routes leave 289 markers that the router does not count, among supply wires, blockages
  and the sensor's keep-out: top straps inside the slices' routing blockages on M5 and M6 (280), VSS
  beside a blockage edge on M6 (8) and a VSS rail end at the sensor's keep-out on M2 (1). None is a
  spacing or short in metal (run record `router_uncounted_markers`).
- The sign-off runs the bench at one seed. CI also runs all twelve tests at seeds 1 to 30 from
  unknown register states and at seeds 1 to 10 from random ones (`make bench-seeds`).
- Mutant 29 at the top and mutants 5 and 97 at the slice survive; the bench notes
  (`tb/README.rst`) give why no stimulus within the interface's rules reaches them. The fault cases
  of the bench's newer checks (`tests/cases/*.patch`) are planted by the sign-off's faults check at
  both levels, and each must fail the bench test written for it.
- The unit's timing models agree with the layout tool's own timing of the routed top on all 80
  figures that `make handoff` compares, but not with the open timer's on six (`make
  model-timing-open`): on the setup of `rsp_ready` of four cores the models ask for up to 7.3 ps
  more than the open timer finds, because the layout tool times those paths slower (integration
  notes, Using the timing models).
- The top's VSS drop, 1.87% of its 2.0%, sits over the slices, where VSS has fewer feed points
  than VDD (plan, Power).
- The largest hold group left is the top's port inputs (1,651 buffers), set by 5% derates on about
  760 ps of insertion, of which the trunk takes about 385 ps and the slices' own tree about 320 ps
  (`closure_rework`).
- The slice's setup fell to +29.0 ps, on an input into a clock gate whose branch runs 150 ps ahead
  of the mean clock arrival.

## Building

The test command, which CI runs on a clean checkout (`.ci/run`):

    make ci

It runs the sign-off's design, bench, coverage and mutant checks of both levels, the design, bench,
coverage and mutant checks of late change 1 with the proof of its synthesized netlist, the bench sweep
over seeds and its fault case, the slice flow through global placement with its equivalence proof, the
flow's fault cases, the early constraint checks of both levels and the floorplan check. For the speed
grade it runs the design checks of both levels and the bench at 1.0 ns, the slice through global
placement with its proof and floorplan check, and the early checks of both levels. For release
2.1 it runs the design, bench and coverage checks of the patched RTL at 1.0 ns and the proof of its
synthesized netlist, and for release 2.1.1 the same with the mutants of its top. For release 2.2 it
runs the design, bench and coverage checks of both levels, the mutants of its slice and the
comparison of its output ports with release 2.1.1's, and for
the earlier releases the stage guard with its fault cases. Each step's bench
figures are printed, so the workload's throughput shows at both clock periods (60 and 64 Gb/s). The
released slice's placed DEF is compared with its digest, and the check is seen to fail on a moved
core period. The steps run in three lanes side by side (benches, mutants, flow), and the run ends
with a pass and fail count.

Other targets:

| Target | What it does |
|---|---|
| `make model` | the Murphi models of the parking protocol and the pipeline (outside CI; needs rumur) |
| `make synth` | synthesis of both levels |
| `make slice-gds slice-views` | the slice from synthesis to GDS and its views for the top |
| `make top-place` | the top from floorplan to detailed placement |
| `make top-gds top-final-timing` | the top from floorplan to GDS, with its hold ECO, and its own final timing |
| `make check-floorplan slice-check-route top-check-route` | floorplan, SLVT share and scan targets on both placed and both routed levels |
| `make slice-picture top-picture` | pictures of the placed and routed layouts (into `build/`) |
| `make scan-shift-slice scan-shift-top four-state-slice four-state-top` | gate-level scan shift and four-state checks |
| `make flat-timing flat-timing-fault` | flat timing of the routed top with its eight slices, each mode at SS and FF, and its fault case |
| `make bump-sources` | checks the sign-off's supply feed points against the top's grid (`UPDATE=1` rewrites them) |
| `make bench-seeds` | every bench test at seeds 1 to 30 from unknown and 1 to 10 from random register states |
| `make model-timing-open` | the timing models against the open timer's own timing of the routed top (six misses on release 1.0, listed below; `HANDOFF_RELEASE=1.0` or `1.1` picks the top, and `make grade-model-timing-open HANDOFF_RELEASE=2.0` times the grade's) |
| `make handoff` | the hand-off views of release 1.1, the ECO top of late change 1 (GDS, LEF, Liberty, netlists, SPEF, SDC, sensor views, slice budgets), into `build/handoff/`, each checked, with a manifest; `make handoff-1.0` those of release 1.0 into `build/handoff_1.0/`; `make handoff-2.0` those of the 1.0 GHz speed grade (release 2.0) into `build/g1000/handoff_2.0/`, with its abstract compared with release 1.1's for a drop-in; `make handoff-faults`, `handoff-faults-1.0` and `handoff-faults-2.0` show each check failing on a damaged view |
| `make cell-accounting` | the cells that each stage of both levels adds, by role (`ACCOUNTING_FROM` names another build) |
| `make eco1-src bench-eco1` | late change 1's patches (`eco/`) applied to a copy of the RTL, the interface and the bench, and the sign-off's design, bench and coverage checks on it |
| `make eco1-synth lec-eco1-synth` | synthesis of the patched top and its proof against the patched RTL |
| `make eco1-gds eco1-final-timing` | the ECO on release 1.0's routed top (cones, sweep, spares, placement, repairs, routing), its GDS and its own final timing |
| `make eco1-checks` | floorplan, scan shift, four-state and flat timing on the ECO top, and its frozen except list against `signoff/bobolink_qu_eco1.frozen.toml` (`UPDATE=1` rewrites it) |
| `make cell-accounting-eco1 eco1-picture` | the ECO's cells by role, and a picture of its patch area |
| `make grade-TARGET` | any target above for the 1.0 GHz speed grade, in `build/g1000` with its constraints and settings (`flow/grade.mk`), such as `make grade-top-gds grade-flat-timing grade-cell-accounting` |
| `make release-digests release-digests-fault` | the released routed DEFs against `runs/release.sha256`, and the check failing on a swapped DEF |
| `make released-slice-global released-slice-global-fault` | the released slice's placed DEF against its digest, and the check failing on a moved core period |
| `make eco2-src eco2-synth lec-eco2-synth` | late change 2's patches (`eco2/`) over release 1.1's patched copy, synthesis of the patched top at 1.0 ns and its proof |
| `make eco2-route eco2-gds eco2-final-timing` | the metal-only ECO on release 2.0's routed top (connections, route of the touched nets with every other net held, splice), its GDS and its own final timing |
| `make eco2-checks` | floorplan, scan shift, four-state (with the hold flop set by reset, and its fault case), flat timing, the routed netlist's proof, the crossings and the touched clock leaf (`eco2-paths`) and the spares per cluster (`eco2-spares`) |
| `make eco2-masks eco2-masks-fault eco2-picture` | release 2.1's GDS against release 2.0's layer by layer, the comparison failing on a moved cell, and a picture of the patch area |
| `make handoff-2.1 handoff-faults-2.1` | release 2.1's views with release 2.0's slice into `build/handoff_2.1/`, its abstract and models compared with release 2.0's, the changed masks, and each comparison failing on a damaged view |
| `make eco3-src eco3-synth lec-eco3-synth bench-eco3` | late change 3's patches (`eco3/`) over release 2.1's patched copy, synthesis of the patched top and its proof, and its bench and coverage |
| `make eco3-route eco3-gds eco3-final-timing eco3-views` | the metal-only ECO on release 2.1's routed top (edits found and checked by `flow/eco3/edits.tcl`, then late change 2's connect, route and splice stages), its GDS, views and own final timing |
| `make eco3-checks eco3-masks eco3-abstract eco3-picture` | floorplan, scan shift, four-state, flat timing, the routed netlist's proof, the reset paths under both releases' constraints (`eco3-resets`) and the spares; the masks against release 2.1; the abstract and models against release 2.1's; a picture of the patch area |
| `make lp-TARGET` | any release target for release 2.2, in `build/lp` with `flow/lp.mk`, such as `make lp-top-gds lp-flat-timing lp-scan-shift-top` |
| `make compare-ports-lp compare-ports-lp-fault` | every output port of release 2.2 against release 2.1.1 on every edge of every bench run, and the comparison failing on a planted change |
| `make stage-guard stage-guard-fault` | what every stage of releases 1.0 to 2.1 receives (command, settings, file digests) against `runs/stage_inputs.txt`, and three planted changes that it must catch |
| `make power-breakdown POWER_RUN=... POWER_OUT=...` | a sign-off run's power by the sign-off's figures and by unit and role, with the widest buses' toggles (`power-breakdown-fault` sees it stop on an unknown instance) |
| `make lp-marker-drc lp-marker-drc-fault` | the kit's DRC deck on a window of the merged GDS at each router marker that lies against a slice's abstract, and the check failing at a marker that the fault case makes, on a slice shape moved to 20 nm |
| `make handoff-2.2 handoff-faults-2.2` | release 2.2's views into `build/handoff_2.2/`, compared with release 2.1's, and each comparison failing on a damaged view |
| `make verify-lp` | lock, design, bench, coverage, mutants and fault cases of both release 2.2 configurations |
| `make signoff-grade` | the speed grade's slice, then its two tops (releases 2.0 and 2.1), then release 2.1.1's top, from a build whose inputs are made |
| `make signoff-inputs` | every level of every release from a clean checkout to GDS (release 1.0's slice and top, release 1.1's ECO top, release 2.0's slice and top, release 2.1's and release 2.1.1's ECO tops, release 2.2's slice and top), the project's own checks of each, and the release digests |
| `make signoff` | `signoff-inputs`, then the sign-off of the three slices side by side, of release 1.0's top and release 1.1's ECO top side by side, of release 2.0's top and release 2.1's ECO top side by side, and of release 2.1.1's and release 2.2's tops side by side; a finished report in a run's folder is first copied to `build/reports` |

The project needs the sign-off command `signoff`, the four tools described in `tools/README.rst`
(synthesis, place and route, simulation, equivalence), and the open tools on the machine: Verilator,
Yosys, OpenROAD, KLayout and, for the models, rumur. The ASAP7 kit is read from `$FLOW_HOME` and
`$PDK_ROOT`; no kit file is copied here.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the register-file macro and the sensor |
| `views/` | the sensor's abstract and timing models |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models of the parking protocol and the sequencer pipeline |
| `constraints/` | SDC of each level, by mode |
| `flow/` | the layout stages of each level, and their make fragments |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the four tools |
| `eco/` | late change 1 as patches to the RTL, the interface and the bench |
| `eco2/` | late change 2 as patches over late change 1's |
| `eco3/` | late change 3 as patches over late change 2's |
| `lp/` | release 2.2's RTL patch and its check targets |
| `guard.mk` | the stage guard of the earlier releases |
| `designs/` | the design files of the slice and of late change 1 |
| `signoff/` | sign-off configurations; the limits files are locked copies |
| `doc/` | the plan, the interface, the design review and the integration notes |
| `runs/` | the runs table and a record of each run that decided something |
| `tests/cases/` | deliberately bad inputs that the checks must reject |
