# Bobolink-QU

Bobolink-QU is the hardware queue unit of one GPU processing cluster. It holds 32 ring queues of
64 entries of 64 bits and lets warps on the cluster's eight cores push and pop them, one push and
one pop per cycle across the unit, at 937.5 MHz on ASAP7. Eight hardened queue slices (`qu_slice`,
each with two 128x64 register-file macros and an 80-entry waiter table) sit in a row above a shared
top (`bobolink_qu`), which holds the atomic sequencer, the push and pop crossbars, the full/empty
notifier, the network ingress and the register-ring client. The thermal and droop sensor sits in a
bay between slices 3 and 4.

![Placed top level](doc/images/top_placed.png)

The design is **not signed off**. Both levels are placed and the slice is routed to GDS; the top's
clock tree, routing and GDS, flat timing and IR drop are open. Every open item is listed in
`signoff/pending` with its figure.

## Targets and results

Figures come from the run named in the last column (`runs/` holds each record) on the commit given
there. Sensor and SRAM figures rest on models we wrote (`views/`, `models/`) or on the kit's
typical-only register-file view, and are estimates.

| Target | Limit | Result | Run (record in `runs/`), commit |
|---|---|---|---|
| Pop latency, uncontended | at most 12 cycles | 9 cycles | sign-off bench, run `latency`, `b4d8efa` |
| Push and pop throughput | 60 Gb/s each way | 60.004 Gb/s push, 60.004 Gb/s pop | sign-off bench, run `workload`, `b4d8efa` |
| Back-to-back reservations on one queue | every cycle | assertion held in all 12 bench runs | sign-off bench, `b4d8efa` |
| Slice size | about 18,000 cells | 18,142 cells at synthesis, `WAITERS` 80 | `slice_outline_w80`, RTL of `6122bc3` |
| Top size | about 18,000 cells (estimate) | 50,001 cells at synthesis | `top_cts_first`, `e8bd152` |
| Slice setup, func, SS, routed | 0 ps or more | +49.7 ps (sign-off +57.5 ps) | `slice_hold_ten`, RTL of `83f2d55` |
| Slice hold, func, FF, routed | 0 ps or more | +4.6 ps (sign-off +3.9 ps) | `slice_hold_ten`, RTL of `83f2d55` |
| Top setup and hold, func, SS | 0 ps or more | +20.0 ps setup, +10.2 ps hold after the clock tree; not routed | `top_cts_first`, `83f2d55` |
| Setup and hold flat across both levels, every mode | 0 ps or more | not run: the top is not routed | open |
| SLVT share | at most 35% of cells | slice 2.8%, top 1.9% | `checks_first`, `0dbe14b` |
| Static IR drop, VDD and VDDA | at most 2.5% each | not measured: the top is not routed | open |
| Sensor keep-out and position | nothing in the keep-out, within 40 um of the centre | placed top passes | `top_cts_first`, `83f2d55` |
| Outline | about 4:1, fixed at RTL freeze | 688.61 x 180.36 um (3.82:1), not yet fixed | `top_cts_first`, `83f2d55` |
| Sign-off, `qu_slice` | SIGNOFF PASS | layout, timing, DRC and LVS pass; mutants 23 of 30 (bar 26) | `slice_hold_ten`, bench of `b4d8efa` |
| Sign-off, `bobolink_qu` | SIGNOFF PASS | early checks pass; no routed top yet | `top_cts_first`, `e8bd152` |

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
