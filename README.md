# Rasalgethi-ME motion estimator

Rasalgethi-ME is the motion estimator of a 1080i standards converter. It
takes the current and previous luma fields, decimated 2:1 each way, finds a
motion vector for each of the 2,040 blocks of 16x8 samples, fits an affine
model of the camera pan to those vectors once a field, and sends vectors and
model to the interpolator. It is one flat block on IHP SG13G2 at 120 MHz, with
15 single-port SRAMs, full scan, memory BIST and an IEEE 1149.1 TAP.

![Baseline of revision 1.3, routed (build f7)](doc/images/layout.png)

**Main holds the baseline of revision 1.3. Release 1.2 is the current
release** (tag `v1.2`). The baseline folds the sources of 1.2 into `rtl/`,
`tb/` and `design.json`, sets the IDCODE to version 4 (0x44D45001) and lays
the block out afresh with the released flow, on new base layers in the frame
of 1.0. It makes no power change. It is not a release and has no tag.

`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
`3dcaed6` (build f7) ends in SIGNOFF PASS: run s15 of
`signoff/motion_estimator.toml`, 30 checks passed, the planted fault
`flags_kept_in_reset` among them (frozen, rebuilt, levels and record not
applicable). Every own check passes on the same build, once the text views
that this build wrote were committed (`7adf163`). `signoff/pending` is
empty. The figures below come from f7 and s15 unless a row says otherwise,
and the power breakdown of s15 is in [doc/power.rst](doc/power.rst),
section Function power.

## Release history

| Release | Commit | What changed | Why |
|---|---|---|---|
| 1.0 | tag `v1.0`, commit `7ae957f`; layout from build f4 of commit `e5a5651`, sign-off run s8 | The first release: the whole block, full scan with observe registers, memory BIST, the TAP, views and integration notes | First production hand-off |
| 1.1 | tag `v1.1`, commit `1020aec`, which records run s10; layout from build f5 of commit `f2831e0`, sign-off run s10 | New base layers on the same die, pins, supply pins and straps: rows cut back one site at the west and east edges; 122 spare clusters for metal-only changes; IDCODE version 2, every bit from a pair of tie cells; decap cells in the fill; clock leaves of at most seven sinks | The 1.0 GDS had wells 0.24 um past the die, and no spare cells, so any fix after tape-out would have needed every mask |
| 1.2 | tag `v1.2`, commit `60c377c`, which records runs s13 and s14; layout from build f6 of commit `2928385` | Metal-only change on the 1.1 base layers: both stream `ready` outputs from registers (four spare flops and eleven spare gates), the field start one cycle later, IDCODE version 3 (0x34D45001) from bit 28's tie pair; new masks Metal1 to Metal5 and Via1 to Via4; the kit's extra DRC rules found no marker on its layout (run d3) | In 1.1 each `ready` was decoded in the same cycle from the other stream's `valid` and `first`, which coupled the handshakes (a controller that derived a `valid` from a `ready` closed a loop at the chip) and gave the worst setup path |

Each release is built from its own commit: check it out, point `build` at an
empty folder and run `make signoff`. At `2928385` this rebuilds the 1.1
database, holds it to the digest of release build f5 and runs the change of
1.2 on it (`eco/rev12/` at that commit), with both sign-off configurations.
At `f2831e0` and `e5a5651` it builds 1.1 and 1.0. runs/q1 and runs/m1
record those builds, and runs/d3 the kit's extra DRC rules on the 1.2
layout.

![The change of revision 1.2: rerouted nets and the spare cells taken, at the west end of band N](doc/images/change_rev12.png)

## Targets and results

Figures of the baseline from build f7 and its sign-off run s15, recorded in
`runs/signoff.csv`; the own checks ran on the same build. Timing is with 5%
OCV and the locked uncertainty. The table of runs and the records are in
[runs/](runs/index.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func and bist, slow / typical / fast corner | >= 0 ns | +0.365 / +1.940 / +2.643 ns (worst `u_ref_strip.left_q[1][1]` to `scan_out[2]`) | s15 |
| Setup, shift and capture at 25 MHz, slow / typical / fast | >= 0 ns | +3.568 / +3.992 / +4.235 ns | s15 |
| Hold, every mode, slow / typical / fast | >= 0 ns | +0.291 / +0.155 / +0.075 ns (func and bist); +0.304 / +0.155 / +0.075 ns (shift and capture) | s15 |
| Port budgets: west streams, east streams, pass-through bus | 3.3, 4.2, 4.5 ns outside, from the mean clock arrival | met in func and bist at every corner | s15 |
| Port budgets: ring, TAP, and every port in scan | 40% of the period at the pin | met | s15 |
| Port-register skew of `clk` | 500 ps | 165 ps slow, 116 ps typical, 93 ps fast (mean arrival 3.10 ns slow) | s15 |
| Slew, capacitance, fanout, port buffers | Liberty, fanout 8 | met | s15 |
| Throughput | 480 cycles a block | 451 | bench, s15 |
| Fit | 40,000 cycles | 10,765 | bench, s15 |
| BIST and IDCODE through the TAP | 20,000 cycles, every flag right; IDCODE 0x44D45001 | 5,253, all 15 macros pass; four stuck-bit runs give their flags; IDCODE read; both also on the final netlist | bench and gatesim, s15 |
| Function power, workload run `+test=workload +case=r1 +ring` | none set in this step | `power_mw` 107.90 mW (s14: 108.69), `workload_ns` 15,489,536, `workload_energy_nj` 1,671,311 | s15 |
| Static IR drop, functional workload | 2% a rail | VDD 0.34%, VSS 0.33% | s15 |
| Static IR drop, 1.25 times BIST power (331 mW) | 2% a rail | VDD 1.28%, VSS 1.20% | `make ir-bist`, f7 |
| Scan | 16 chains within 2%, hops <= 200 um, a lockup at each clock change | 16 chains of 416 or 417 functional flops, longest hop 183.1 um, one lockup (`clk` to `ring_clk`) | `make scan-checks`, f7 |
| Scan shift and capture at gate level | every chain shifts; every observed pin flips its bit | 27,159 shifts, 0 errors; 265 capture patterns, 0 errors | `make scan-shift`, `make scan-capture`, f7 |
| Hold cells | 10% of cell area | 3.68% (2,608 cells) | `make hold-area`, f7 |
| Outline | about 2:1, as in 1.0 | die 3,205.44 x 1,602.72 um (5.137 mm2), core 422 rows, rows one site short at the west and east edges | s15 |
| GDS inside the die | every shape of every layer | 37 layers, 143,801,647 shapes, all inside | `make gds-inside`, f7 |
| Frame as in 1.0 | die, pins, supply pins and straps, tracks, view LEF | all the same; 198 edge rails one site shorter | `make base-compare`, f7 |
| Spare cells | every cell within 150 um of a cluster | 122 clusters, 1,586 cells, none in use, 144.4 um, 2.68%; every spare flop within 91.2 um of a clock leaf with a free slot | `make spare-checks`, f7 |
| IDCODE tie pairs | bits 31 to 1, side by side near the TAP | 31 pairs, value 0x44D45001 | `make spare-checks`, f7 |
| Decap | none set | 157,416 cells, 5.36 nF at the typical corner | `make decap-capacitance`, f7 |
| Utilization | about 53% | 53.8% (cells 0.852 mm2, macros 1.900 mm2) | s15 |
| Layers | signals Metal1 to Metal5, TopMetal2 free | as limited; nothing on TopMetal2 | s15, `make views-check` |
| Size | about 31,000 placed, 62,000 locked ceiling | 51,394 placed, 1,586 of them spares | s15 |
| No unknown control output after reset | four-state | passes on the RTL and the final netlist | `make four-state`, `make four-state-gate`, f7 |
| Equivalence, final netlist to RTL | proof | passes (`scan_en` held at 0) | s15 |
| Coverage | 90% lines and branches | 99.1% lines, 97.4% branches | s15 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20; survivors worked out in runs/b1; the flags kept through a reset, planted as a fault, fail the bench | s15 |
| DRC and LVS | no marker | both pass with the kit's main rules; the extra rules were not run on the baseline; on the 1.2 layout they found no marker (d3) | s15, d3 |

## Status

| Milestone | State |
|---|---|
| Trial netlist: specification, model, RTL, testbench, constraints, flow through placement | closed |
| First full pass: scan, clock trees, routing, GDS, a whole sign-off run and RTL freeze | closed |
| Closure: observe registers (review T1), SIGNOFF PASS, extra DRC rules | closed |
| Hand-off views, integration documents and release 1.0 | closed |
| Release 1.1: edge rows, spare cells, IDCODE tie pairs, decap; review V1 to V5 and W1 to W9 | closed |
| Release 1.2: registered stream `ready`, IDCODE version 3, by metal alone; review X1 to X5 and Y1 to Y9 | closed |
| Revision 1.3 baseline: 1.2 folded, IDCODE version 4, layout and sign-off, power breakdown, extra DRC rules on 1.2; review Z1 to Z5 | closed |
| Revision 1.3 lock: the baseline's bench, cases and design description, and the energy goal in the locked limits | open, next |

RTL freeze stands on the RTL of commit `1d91cbe`, with changes since, each
with its reason in the design review: the observe registers and the kit
multiplexers in the handshake wrappers (commit `252abb9`, release 1.0), the
IDCODE tie pairs of revision 1.1 (commit `f81a01e`), the registered `ready`
flags of revision 1.2 in `me_intake`, folded in commit `f63db0d`, and the
IDCODE version 4 (commit `dfec36c`).

Open, with reasons, in the integration notes (section Known limits): 859
stuck-at pin faults on the blocking gates of the data inputs and 12 on the
handshake multiplexers cannot be detected; the kit's density rules were not
run. The sign-off command's proof does not settle mutants 26, 90 and 101,
which runs/b1 works out by reading. Of the hand mutants of the `ready`
flags, two are equivalent under the source rule and one (the flags kept
through a field) changes only the cycle of a field start against an
internal event (runs/r12). The eight bench runs take 48 s, over the 40 s at
which the command notes that gatesim and mutants slow down. The kit's extra
DRC rules were not run on the baseline's layout. The power check weights an
SRAM's clock energy by the product of its enable duties although the macro
clocks are gated, so its SRAM figure is about 19 mW under the Liberty's
(own estimate in doc/power.rst); the goal of 1.3 is measured by the
sign-off figure, and each SRAM fix is to be recorded with both.

## Building

`make` rebuilds every result from the committed files in `build/`, which
should be a link to a scratch folder: synthesis, floorplan, placement with
scan insertion, clock tree, routing, GDS, the ECO stage on the routed
database and the hand-off views from its layout. A stage is redone when the
content of its inputs changes.

| Target | What it does |
|---|---|
| `make ci` | the CI run: model tests, case check, own checks on bad inputs, lock, design, testbench, coverage and mutants, the flow through placement with its checks, equivalence of the placed netlist (and of an altered copy, which must fail), and the early sign-off run |
| `make place`, `cts`, `route`, `gds`, `eco` | the flow up to that stage |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC for the chip, and the text views, in `build/views` |
| `make checks` | the own checks of the final layout, among them `gds-inside`, `spare-checks` (spare clusters, IDCODE tie pairs, the 150 um reach and clock room), `base-compare` (die, pins, supply wiring, tracks and view LEF against release 1.0), `decap-capacitance` and the views checks, each with its negative |
| `make census`, `make input-faults` | the cell census and the count of undetectable input faults |
| `make integration-tables` | the generated tables of the integration notes, after `make signoff` |
| `make power-breakdown` | function power of a sign-off run by unit and kind, SRAM accesses and the own SRAM energy estimate (`POWER_RUN`, `POWER_RUN_NAME`), after `make signoff`; `power-breakdown-negative` holds it to damaged copies |
| `make signoff` | everything from a clean checkout: the sign-off run and the own checks side by side |
| `make cases` | the test cases, from the reference model |

The test command is `make ci`; `.ci/run` installs what it needs first. CI
from a fresh clone of commit `87812fe` with an empty `HOME` passed 10 of 10
steps in 658 s on 15 cores (lock, design, bench with coverage and mutants,
the flow through placement with its checks, equivalence and the early
sign-off run among them). `make
signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`; from a clean
checkout of commit `3dcaed6` it took 1 h 49 min on 15 cores, 97 minutes of
it in the sign-off command's routing check.

## Tools

The project needs the `signoff` command, which is its sign-off, and the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts, OpenROAD
for pictures, KLayout for the GDS, Verilator, and Python 3 with NumPy and
pytest. The IHP SG13G2 kit and its SRAMs come from the installed PDK.

## Documents

- [doc/specification.rst](doc/specification.rst): the function, exact to the bit, and the sizes
- [doc/interface.rst](doc/interface.rst): ports, word formats, registers, TAP and reset rules
- [doc/floorplan.rst](doc/floorplan.rst), [doc/power.rst](doc/power.rst): floorplan, pins, power grid and drop budget
- [doc/integration.rst](doc/integration.rst): notes for the chip
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [runs/](runs/index.rst): the table of runs and a record of each run that decided something
