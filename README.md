# Rasalgethi-ME motion estimator

Rasalgethi-ME is the motion estimator of a 1080i standards converter. It
takes the current and previous luma fields, decimated 2:1 each way, finds a
motion vector for each of the 2,040 blocks of 16x8 samples, fits an affine
model of the camera pan to those vectors once a field, and sends vectors and
model to the interpolator. It is one flat block on IHP SG13G2 at 120 MHz, with
15 single-port SRAMs, full scan, memory BIST and an IEEE 1149.1 TAP.

![Release 1.2 layout, routed](doc/images/layout.png)

![The change of revision 1.2: rerouted nets and the spare cells taken, at the west end of band N](doc/images/change_rev12.png)

**Release 1.2 is signed off.** `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of commit `2928385` (build f6) rebuilds the 1.1 database,
holds it to the digest of release build f5, runs the metal-only change of
revision 1.2 on it, and ends in SIGNOFF PASS for both configurations: run
s13 of `signoff/motion_estimator.toml` (the 1.1 layout, 29 checks pass;
frozen, rebuilt, levels, faults and record not applicable) and run s14 of
`signoff/motion_estimator_rev12.toml` (the 1.2 layout, 31 checks pass, the
frozen comparison with the 1.1 database and the planted fault among them;
rebuilt, levels and record not applicable). Every own check of both layouts
passes on the same build. `signoff/pending` is empty. Release `v1.2` is
tagged on commit `60c377c`, which records that run.

## Release history

| Release | Commit | What changed | Why |
|---|---|---|---|
| 1.0 | tag `v1.0`, commit `7ae957f`; layout from build f4 of commit `e5a5651`, sign-off run s8 | The first release: the whole block, full scan with observe registers, memory BIST, the TAP, views and integration notes | First production hand-off |
| 1.1 | tag `v1.1`, commit `1020aec`, which records run s10; layout from build f5 of commit `f2831e0`, sign-off run s10 | New base layers on the same die, pins, supply pins and straps: rows cut back one site at the west and east edges; 122 spare clusters for metal-only changes; IDCODE version 2, every bit from a pair of tie cells; decap cells in the fill; clock leaves of at most seven sinks | The 1.0 GDS had wells 0.24 um past the die, and no spare cells, so any fix after tape-out would have needed every mask |
| 1.2 | tag `v1.2`, commit `60c377c`, which records runs s13 and s14; layout from build f6 of commit `2928385` | Metal-only change on the 1.1 base layers: both stream `ready` outputs from registers (four spare flops and eleven spare gates), the field start one cycle later, IDCODE version 3 (0x34D45001) from bit 28's tie pair; new masks Metal1 to Metal5 and Via1 to Via4 | In 1.1 each `ready` was decoded in the same cycle from the other stream's `valid` and `first`, which coupled the handshakes (a controller that derived a `valid` from a `ready` closed a loop at the chip) and gave the worst setup path |

Release 1.2 is built from 1.1: `make` rebuilds the 1.1 database from its
frozen RTL and scripts, checks it against the committed digest of release
build f5, and runs the change on it (`eco/rev12/`). The RTL and testbench of
1.2 are patches that make applies to a copy. Release 1.1 stays buildable
from its tag (`git checkout v1.1`, `build` on an empty folder, `make
signoff`), and release 1.0 from its own. runs/q1 records the builds of 1.1
and runs/m1 those of the change.

## Targets and results

Figures of release 1.2 from build f6 and its sign-off run s14, recorded in
`runs/signoff.csv` with those of run s13, which signed off the 1.1 layout
of the same build; the own checks ran in the same `make signoff`. Timing is
with 5% OCV and the locked uncertainty. The table of runs and the records
are in [runs/](runs/index.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func and bist, slow / typical / fast corner | >= 0 ns | +0.529 / +1.874 / +2.557 ns (1.1: +0.437 / +0.835 / +1.062 ns, worst `ref_valid` to `cur_ready`) | s14, s13 |
| Setup, shift and capture at 25 MHz, slow / typical / fast | >= 0 ns | +3.721 / +4.095 / +4.306 ns | s14 |
| Hold, every mode, slow / typical / fast | >= 0 ns | +0.292 / +0.161 / +0.084 ns (func and bist); +0.300 / +0.161 / +0.084 ns (shift and capture) | s14 |
| Port budgets: west streams, east streams, pass-through bus | 3.3, 4.2, 4.5 ns outside, from the mean clock arrival | met in func and bist at every corner | s14 |
| Port budgets: ring, TAP, and every port in scan | 40% of the period at the pin | met | s14 |
| Stream `ready` from registers | no path from an input port to `cur_ready` or `ref_ready` | none from any of 298 inputs (the 1.1 netlist fails: `ref_first` to `cur_ready`) | `make rev12-ready-paths`, f6 |
| Port-register skew of `clk` | 500 ps | 186 ps slow, 115 ps typical, 78 ps fast (mean arrival 2.60 ns slow) | s14 |
| Slew, capacitance, fanout, port buffers | Liberty, fanout 8 | met | s14 |
| Throughput | 480 cycles a block | 451 | bench, s14 |
| Fit | 40,000 cycles | 10,765 | bench, s14 |
| BIST and IDCODE through the TAP | 20,000 cycles, every flag right; IDCODE 0x34D45001 | 5,253, all 15 macros pass; four stuck-bit runs give their flags; IDCODE read; both also on the final netlist | bench and gatesim, s14 |
| Static IR drop, functional workload | 2% a rail | VDD 0.33%, VSS 0.32% | s14 |
| Static IR drop, 1.25 times BIST power (329 mW) | 2% a rail | VDD 1.26%, VSS 1.20% | `make ir-bist`, f6 |
| Scan | 16 chains within 2%, hops <= 200 um, a lockup at each clock change | 16 chains of 415 to 418 functional flops (the four new flops on chains 2 and 3), longest hop 121.3 um, one lockup (`clk` to `ring_clk`) | `make scan-checks`, f6 |
| Scan shift and capture at gate level | every chain shifts; every observed pin flips its bit | 27,143 shifts, 0 errors; 265 capture patterns, 0 errors | `make scan-shift`, `make scan-capture`, f6 |
| Hold cells | 10% of cell area | 3.38% (2,284 cells) | `make hold-area`, f6 |
| Metal-only change | no cell added, removed, moved or resized; no more than the 44 nets that it rewires | 0, 0, 0, 0; 44 nets rerouted, exactly those whose pins change; TopVia1 and TopMetal1 as in 1.1 | s14 (frozen, goals), `make rev12-rerouted`, f6 |
| Start of the change | release build f5 | placement, base layers, TopVia1, TopMetal1, supply wiring and all 50,390 signal nets as in the f5 digest | `make rev12-digest`, f6 |
| Base layers and masks | every base layer as in 1.1 | Activ, GatPoly, Cont, pSD and NWell equal shape for shape; Metal1 to Metal5 and Via1 to Via4 changed | `make rev12-gds-layers`, f6 |
| Supply wiring | as in 1.1 | VDD and VSS equal on Metal1 to Metal5 and Via1 to Via4 | `make rev12-supply`, f6 |
| Outline | about 2:1, as in 1.0 | die 3,205.44 x 1,602.72 um (5.137 mm2), core 422 rows, rows one site short at the west and east edges | s14 |
| GDS inside the die | every shape of every layer | 37 layers, 143,788,784 shapes, all inside | `make gds-inside`, f6 |
| Frame as in 1.0 | die, pins, supply pins and straps, tracks, view LEF | all the same; 198 edge rails one site shorter | `make base-compare`, f6 |
| Spare cells | every cell within 150 um of a cluster on the 1.1 base; on 1.2, every cell within the bar of the floorplan document (356 um) of a free spare of each kind | 1.1: 122 clusters, 1,586 cells, 144.3 um, 2.69%. 1.2: 15 cells of clusters 054, 055, 072 and 073 in use; farthest cell 319.7 um from a free flop and 187.7 um from a free NOR2, 146.6 um or less for the other kinds | `make spare-checks`, `make rev12-spares`, f6 |
| IDCODE tie pairs | bits 31 to 1, side by side near the TAP | 31 pairs; value 0x34D45001 rebuilt from the 1.2 layout (0x24D45001 from 1.1); each tie within 11.9 um of its gate | `make rev12-idcode`, `make spare-checks`, f6 |
| Decap | none set | 158,136 cells, 5.38 nF at the typical corner | `make decap-capacitance`, f6 |
| Utilization | about 53% | 53.7% (cells 0.848 mm2, macros 1.900 mm2) | s14 |
| Layers | signals Metal1 to Metal5, TopMetal2 free | as limited; nothing on TopMetal2 | s14, `make views-check` |
| Size | about 31,000 placed, 62,000 locked ceiling | 50,950 placed, 1,586 of them spares | s14 |
| No unknown control output after reset | four-state | passes on the patched RTL and the final netlist of 1.2 | `make four-state`, `make four-state-gate`, f6 |
| Equivalence, final netlist to RTL | proof | passes against the resynthesized patched RTL (`scan_en` held at 0); the new flops pair with `cur_head_q`, `cur_skip_q`, `ref_head_q` and `ref_skip_q` | s14 |
| Coverage | 90% lines and branches | 99.1% lines, 97.4% branches | s14 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20; survivors worked out in runs/b1; the flags kept through a reset, planted as a fault, fail the bench | s14 |
| DRC and LVS | no marker | both pass with the kit's main rules on both layouts (s13, s14); the extra rules passed on 1.1 (d2) and were not run on 1.2 | s13, s14 |
| Power, functional workload | none set | 108.7 mW at the typical corner | s14 |

## Status

| Milestone | State |
|---|---|
| Trial netlist: specification, model, RTL, testbench, constraints, flow through placement | closed |
| First full pass: scan, clock trees, routing, GDS, a whole sign-off run and RTL freeze | closed |
| Closure: observe registers (review T1), SIGNOFF PASS, extra DRC rules | closed |
| Hand-off views, integration documents and release 1.0 | closed |
| Release 1.1: edge rows, spare cells, IDCODE tie pairs, decap; review V1 to V5 and W1 to W9 | closed |
| Release 1.2: registered stream `ready`, IDCODE version 3, by metal alone; review X1 to X5 and Y1 to Y9 | closed |

RTL freeze stands on the RTL of commit `1d91cbe`, with two changes since,
each with its reason in the design review: the observe registers and the kit
multiplexers in the handshake wrappers (commit `252abb9`, release 1.0), and
the IDCODE tie pairs of revision 1.1 (commit `f81a01e`). The RTL of 1.1 is
locked; revision 1.2 changes `me_intake` and the IDCODE value by the patch
`eco/rev12/rtl.patch`.

Open, with reasons, in the integration notes (section Known limits): 875
stuck-at pin faults on the blocking gates of the data inputs and 12 on the
handshake multiplexers cannot be detected (529 and 12 once equivalent faults
merge), in 1.2 as in 1.1; the kit's density rules were not run. The sign-off
command's proof does not settle mutants 25, 90 and 101 (26, 90 and 101 in
the 1.2 draw, the same three mutations), which runs/b1 works out by reading,
and of the hand mutants of the new flags two are equivalent
under the source rule and one (the flags kept through a field) changes only
the cycle of a field start against an internal event (runs/r12). The eight
bench runs of 1.2 take 43 to 48 s, over the 40 s at which the command notes
that gatesim and mutants slow down. The change redraws nine masks; keeping
Metal5 and Via4 was tried and did not hold (runs/m1, review Y4). The kit's
extra DRC rules were not run on the 1.2 layout: the run on it was stopped
to keep memory for the release run. The lock check's limits item covers only
a configuration of the locked name; the 1.2 configuration's include of the
same limits is held by the own check `rev12-config-limits`.

## Building

`make` rebuilds every result from the committed files in `build/`, which
should be a link to a scratch folder: synthesis, floorplan, placement with
scan insertion, clock tree, routing, GDS and the ECO of release 1.1, then
the change of revision 1.2 on it and the hand-off views from the 1.2
layout. A stage is redone when the content of its inputs changes. The
change needs `build/` itself as the build folder.

| Target | What it does |
|---|---|
| `make ci` | the CI run: model tests, case check, own checks on bad inputs, the lock check on the frozen 1.1 sources, the testbench with coverage and mutants on the patched 1.2 copy, the flow through placement with its checks, equivalence of the placed netlist (and of an altered copy, which must fail), and the early sign-off run |
| `make place`, `cts`, `route`, `gds`, `eco` | the 1.1 flow up to that stage |
| `make rev12` | the patched sources of 1.2 in `build/rev12/src`, their synthesis (the reference of the equivalence check) and the change on the 1.1 database, held to the digest of release build f5 |
| `make rev12-bench` | bench, coverage and mutants of sign-off on the patched copy |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC for the chip, from the 1.2 layout, in `build/views` |
| `make checks` | the own checks of the 1.1 layout, among them `gds-inside`, `spare-checks` (spare clusters, IDCODE tie pairs, the 150 um reach and clock room), `base-compare` (die, pins, supply wiring, tracks and view LEF against release 1.0) and `decap-capacitance` |
| `make rev12-checks` | the same checks on the 1.2 layout, its chains and spares in use, the views checks, and those of the change: `rev12-digest` (the start against release build f5), `rev12-gds-layers` (base layers equal shape for shape, changed masks listed), `rev12-supply` (supply wiring as in 1.1), `rev12-ready-paths` (no input reaches a `ready`), `rev12-idcode`, `rev12-spares` (reach of each kind to a free spare), `rev12-rerouted` and `rev12-config-limits`, each with its negative |
| `make census`, `make input-faults` | the cell census and the count of undetectable input faults |
| `make integration-tables` | the generated tables of the integration notes, after `make signoff` |
| `make signoff` | everything from a clean checkout: both sign-off configurations side by side, and both sets of own checks |
| `make cases` | the test cases, from the reference model |

The test command is `make ci`; `.ci/run` installs what it needs first. CI
from a fresh clone of commit `0b62e1a` with an empty `HOME` passed 11 of 11
steps in 743 s on 15 cores, beside the release run (bench 13 of 13,
coverage and mutants on the patched copy). `make signoff
SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`; from a clean
checkout of commit `2928385` it took 116 minutes on 15 cores (both builds,
views, both sign-off runs side by side and both sets of own checks), beside
that CI run.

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
