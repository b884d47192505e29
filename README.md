# Bobolink-QU

Bobolink-QU is the hardware queue unit of one GPU processing cluster. It holds 32 ring queues of
64 entries of 64 bits and lets warps on the cluster's eight cores push and pop them, one push and
one pop per cycle across the unit, at 937.5 MHz on ASAP7. Eight hardened queue slices (`qu_slice`,
each with two 128x64 register-file macros and an 80-entry waiter table) sit in a row above a shared
top (`bobolink_qu`), which holds the atomic sequencer, the push and pop crossbars, the full/empty
notifier, the network ingress and the register-ring client. The thermal and droop sensor sits in a
bay between slices 3 and 4.

![Routed top level](doc/images/top_routed.png)

![Routed slice](doc/images/slice_routed.png)

Both levels are signed off: the whole sign-off run of `qu_slice` on the frozen RTL and its final
layout (run record `signoff_final`, `d802814`) and that of `bobolink_qu` on its final layout (run
record `top_hold_surplus`, `a5edd67`) end in SIGNOFF PASS, in `func` and `scan_shift` at SS, TT and
FF on extracted parasitics. A rebuild of both levels from an empty build folder at `bbafd0c` gave
the layouts of `d802814` again, with the same figures and SIGNOFF PASS (run record
`signoff_clean`); the top's layout changed after it only in its hold ECO stage. The RTL is frozen at
`8f1caf9`, and the outlines are fixed as sign-off goals. `signoff/pending` is empty.

## Targets and results

Figures come from the run named in the last column (`runs/` holds each record) on the commit given
there. Sensor and SRAM figures rest on models we wrote (`views/`, `models/`) or on the kit's
typical-only register-file view, and are estimates.

| Target | Limit | Result | Run (record in `runs/`), commit |
|---|---|---|---|
| Pop latency, uncontended | at most 12 cycles | 9 cycles | `signoff_final`, bench run `latency`, `d802814` |
| Push and pop throughput | 60 Gb/s each way | 60.004 Gb/s push, 60.004 Gb/s pop | `signoff_final`, bench run `workload`, `d802814` |
| Back-to-back reservations on one queue | every cycle | assertion held in all 12 bench runs | `signoff_final`, `d802814` |
| Mutants caught | 85% | slice 29 of 30 (control 19 of 20), top 28 of 30 (control 20 of 20) | `signoff_final`, `d802814` |
| Coverage | 90% of lines and branches | slice 100% and 97.4%, top 100% and 98.7% | `signoff_final`, `d802814` |
| Slice size | about 18,000 cells | 18,140 cells at synthesis, `WAITERS` 80, 25,664 placed | `signoff_final`, `d802814` |
| Top size | about 18,000 cells (estimate) | 49,992 cells at synthesis, 97,295 placed | `top_hold_surplus`, `a5edd67` |
| Slice utilization | 52% at start | 52.7% of the rows placed, cell area 53.7% of the slice routed | `make check-floorplan` and `signoff_final`, `d802814` |
| Slice setup, func, SS, routed | 0 ps or more | +45.3 ps | `signoff_final`, `d802814` |
| Slice hold, both modes, FF, routed | 0 ps or more | +3.3 ps | `signoff_final`, `d802814` |
| Top setup, func, SS, routed | 0 ps or more | +32.3 ps | `top_hold_surplus`, `a5edd67` |
| Top hold, both modes, FF, routed | 0 ps or more | +12.3 ps | `top_hold_surplus`, `a5edd67` |
| Setup and hold flat across both levels, both modes, SS and FF | 0 ps or more | worst setup +31.5 ps (func, SS), worst hold +4.6 ps (shift, FF) | `top_hold_surplus`, `a5edd67` |
| SLVT share | at most 35% of logic cells | slice 0.8%, top 7.0%, routed | `make slice-check-route top-check-route` on the slice of `d802814` and the top of `a5edd67` (`top_hold_surplus`) |
| Static IR drop, slice | 0.5% of the 2.5% | 0.27% VDD and VSS | `signoff_final`, `d802814` |
| Static IR drop, top, VDD, VSS and VDDA | 2.0% of the 2.5% | 0.75% VDD, 1.38% VSS, 0.12% VDDA, on the assumed bump map | `top_hold_surplus`, `a5edd67` |
| Power, TT workload | none set | slice 18.9 mW, top 20.9 mW | `signoff_final`, `d802814` (slice); `top_hold_surplus`, `a5edd67` (top) |
| Sensor keep-out and position | nothing in the keep-out, within 40 um of the centre | nothing in it, 16.8 um from the centre | `make top-check-route`, `a5edd67` |
| Outline | about 4:1, fixed at RTL freeze | 733.104 x 183.60 um (3.99:1), fixed at `8f1caf9` | `signoff_final`, goals |
| Routing markers | none | 0 at both levels | `signoff_final`, `d802814` (slice); `top_hold_surplus`, `a5edd67` (top) |
| Sign-off, `qu_slice` | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; again from a clean build with its record check, 29 | `signoff_final`, `d802814`; `signoff_clean`, `bbafd0c` |
| Sign-off, `bobolink_qu` | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, on the layout with surplus hold buffers taken off | `top_hold_surplus`, `a5edd67` (before it: `signoff_final`, `d802814`; `signoff_clean`, `bbafd0c`) |

Weaknesses that stay: the sign-off runs the bench at one seed. CI also runs all twelve tests at
seeds 1 to 30 from unknown register states and at seeds 1 to 10 from random ones (`make
bench-seeds`); 600 runs at seeds 1 to 30 and 1 to 20 passed at `5e4e2e1`. Two top mutants
survive: 17, a spurious read of slice 0 that the pop crossbar never takes, and 29, a reset term of
the ring client's event pulse that the reset's length hides. A probe of the bench found no stimulus
within the interface's rules that kills either. Two slice mutants survive too. By reasoning, not
by a test: 5 inverts the write clock of the second SRAM model, which writes half a cycle early and
differs only where a read samples a row on the edge that writes it, which an assertion of the slot
store rules out; 97 lets the waiter table stage its next pick only once the presented replay is
taken, one cycle later, and the interface sets no rate for replays. The top's hold buffers were
added before routing, and the hold ECO takes back only those in the buffer chains at its inputs
(`top_hold_surplus`). Elsewhere, such as on the ring-to-sensor crossing, surplus buffers stay.

## Building

The test command, which CI runs on a clean checkout (`.ci/run`):

    make ci

It runs the sign-off's design, bench and mutant checks of both levels, the bench sweep over seeds
and its fault case, the slice flow through global placement with its equivalence proof, the flow's
fault cases, the early constraint checks of both levels and the floorplan check, and ends with a
pass and fail count.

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
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) into `build/handoff/` |
| `make signoff` | both levels from a clean checkout to GDS, the project's own checks of both, then the sign-off of each |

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
| `signoff/` | sign-off configurations; the limits files are locked copies |
| `doc/` | the plan, the interface, the design review and the integration notes |
| `runs/` | the runs table and a record of each run that decided something |
| `tests/cases/` | deliberately bad inputs that the checks must reject |
