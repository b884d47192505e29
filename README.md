# Bobolink-QU

Bobolink-QU is the hardware queue unit of one GPU processing cluster. It holds 32 ring queues of
64 entries of 64 bits and lets warps on the cluster's eight cores push and pop them, one push and
one pop per cycle across the unit, at 937.5 MHz on ASAP7. Eight hardened queue slices (`qu_slice`,
each with two 128x64 register-file macros and an 80-entry waiter table) sit in a row above a shared
top (`bobolink_qu`), which holds the atomic sequencer, the push and pop crossbars, the full/empty
notifier, the network ingress and the register-ring client. The thermal and droop sensor sits in a
bay between slices 3 and 4.

![Routed top level](doc/images/top_routed.png)

The design is **not signed off**. Both levels are routed to GDS, the top meets setup and hold at SS
and FF in both modes on its extracted parasitics, and flat timing across both levels passes. Open:
the slice's own IR drop (0.79% against its 0.5% share), RTL freeze with the fixed outline, and a
whole sign-off run of the top on the layout of `825d29e`, whose fixes passed partial runs. Each
open item stands in `signoff/pending` with its figure.

## Targets and results

Figures come from the run named in the last column (`runs/` holds each record) on the commit given
there. Sensor and SRAM figures rest on models we wrote (`views/`, `models/`) or on the kit's
typical-only register-file view, and are estimates.

| Target | Limit | Result | Run (record in `runs/`), commit |
|---|---|---|---|
| Pop latency, uncontended | at most 12 cycles | 9 cycles | sign-off bench, run `latency`, `d8bf706` |
| Push and pop throughput | 60 Gb/s each way | 60.004 Gb/s push, 60.004 Gb/s pop | sign-off bench, run `workload`, `d8bf706` |
| Back-to-back reservations on one queue | every cycle | assertion held in all 12 bench runs | sign-off bench, `d8bf706` |
| Mutants caught | 85% | slice 29 of 30, top 28 of 30 | CI run of `20cf8ad` |
| Slice size | about 18,000 cells | 18,140 cells at synthesis, `WAITERS` 80 | `slice_signoff_second`, `fe2bed4` |
| Top size | about 18,000 cells (estimate) | 50,001 cells at synthesis, about 95,000 routed | `top_route_first`, `b721679` |
| Slice utilization | 52% at start | 53.3% of the slice's area in cells | `slice_signoff_second`, `fe2bed4` |
| Slice setup, func, SS, routed | 0 ps or more | +43.6 ps | `slice_signoff_second`, `fe2bed4` |
| Slice hold, func, FF, routed | 0 ps or more | +5.1 ps | `slice_signoff_second`, `fe2bed4` |
| Top setup, func, SS, routed | 0 ps or more | +35.7 ps (`b721679`), +19.7 ps (`825d29e`) | `top_route_first` |
| Top hold, SS and FF, both modes, routed | 0 ps or more | +6.9 ps (`b721679`), +7.5 ps (`825d29e`), both at FF | `top_route_first` |
| Setup and hold flat across both levels, both modes, SS and FF | 0 ps or more | worst setup +26.4 ps (func, SS), worst hold +6.7 ps (shift, FF) | `top_route_first`, `9d52b81` |
| SLVT share | at most 35% of cells | slice 0.8%, top 7.1% | `top_route_first`, `b721679` |
| Static IR drop, slice | 0.5% of the 2.5% | 0.79% VDD, 0.78% VSS at the west SRAM | `slice_signoff_second`, `fe2bed4` |
| Static IR drop, top, VDD, VSS and VDDA | 2.0% of the 2.5% | 0.78% VDD, 1.39% VSS, 0.12% VDDA, on the assumed bump map | `top_signoff_first`, `b721679` |
| Sensor keep-out and position | nothing in the keep-out, within 40 um of the centre | nothing in it, 16.8 um from the centre | `top_route_first`, `b721679` |
| Outline | about 4:1, fixed at RTL freeze | 733.10 x 183.60 um (3.99:1), not yet fixed | `top_route_first`, `b721679` |
| Routing markers, top | none | 1 (a VSS strap end beside slice 4) | `top_route_first`, `b721679` |
| Sign-off, `qu_slice` | SIGNOFF PASS | open: IR drop; every other check passes | `slice_signoff_second`, `fe2bed4`; gate-level run with the bench of `d8bf706` |
| Sign-off, `bobolink_qu` | SIGNOFF PASS | whole run: timing (+47.6 ps setup, +3.0 ps hold), layout, DRC, LVS, IR, power (20.5 mW), bench, coverage, gate-level and mutants pass; structure, crossings, equivalence and port buffers failed. The fixes pass partial runs: crossings, equivalence and RTL at `9d52b81`, structure, electrical and slack at `825d29e` | `top_signoff_first`, `b721679`; partial runs `9d52b81`, `825d29e` |

Weaknesses found by probes and not yet answered: from random start states the bench fails at seed 15
(its ring monitor checks `ring_out_valid` one edge too early) and seed 20 (a waiter-table assertion
fires before reset), and `ordering` fails at seeds 11 and 13 from a zero start, which is not yet
explained. The sign-off runs seed 1 only.

## Building

The test command, which CI runs on a clean checkout (`.ci/run`):

    make ci

It runs the sign-off's design, bench and mutant checks of both levels, the slice flow through
global placement with its equivalence proof, the flow's fault cases, the early constraint checks of
both levels and the floorplan check, and ends with a pass and fail count.

Other targets:

| Target | What it does |
|---|---|
| `make model` | the Murphi models of the parking protocol and the pipeline (outside CI; needs rumur) |
| `make synth` | synthesis of both levels |
| `make slice-gds slice-views` | the slice from synthesis to GDS and its views for the top |
| `make top-place` | the top from floorplan to detailed placement |
| `make check-floorplan` | floorplan and scan targets on both placed levels |
| `make scan-shift-slice scan-shift-top four-state-slice four-state-top` | gate-level scan shift and four-state checks |
| `make flat-timing flat-timing-fault` | flat timing of the routed top with its eight slices, each mode at SS and FF, and its fault case |
| `make bump-sources` | checks the sign-off's supply feed points against the top's grid (`UPDATE=1` rewrites them) |
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off of each |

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
