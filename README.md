# Rasalgethi-ME motion estimator

Rasalgethi-ME is the motion estimator of a 1080i standards converter. It
takes the current and previous luma fields, decimated 2:1 each way, finds a
motion vector for each of the 2,040 blocks of 16x8 samples, fits an affine
model of the camera pan to those vectors once a field, and sends vectors and
model to the interpolator. It is one flat block on IHP SG13G2 at 120 MHz, with
15 single-port SRAMs, full scan, memory BIST and an IEEE 1149.1 TAP.

![Release layout, routed, after the ECO](doc/images/layout.png)

**Release 1.1 is signed off.** `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of commit `f2831e0` (build f5, sign-off run s10) ends in
SIGNOFF PASS: 29 checks pass, and five have nothing to judge (frozen,
rebuilt, levels, faults, and record, which writes `runs/signoff.csv`). Every
own check passes on the same build. `signoff/pending` is empty. Release
`v1.1` is tagged on commit `1020aec`, which records that run.

## Release history

| Release | Commit | What changed | Why |
|---|---|---|---|
| 1.0 | tag `v1.0`, commit `7ae957f`; layout from build f4 of commit `e5a5651`, sign-off run s8 | The first release: the whole block, full scan with observe registers, memory BIST, the TAP, views and integration notes | First production hand-off |
| 1.1 | tag `v1.1`, commit `1020aec`, which records run s10; layout from build f5 of commit `f2831e0`, sign-off run s10 | New base layers on the same die, pins, supply pins and straps: rows cut back one site at the west and east edges; 122 spare clusters for metal-only changes; IDCODE version 2, every bit from a pair of tie cells; decap cells in the fill; clock leaves of at most seven sinks | The 1.0 GDS had wells 0.24 um past the die, and no spare cells, so any fix after tape-out would have needed every mask |

Release 1.0 stays buildable: check out its tag or commit (`git checkout
v1.0`, or `git checkout 7ae957f` in a copy without tags), point `build` at
an empty folder and run `make signoff`. The function, the die, the limits in
`signoff/motion_estimator.limits.toml` and every target are the same in both
releases; runs/q1 records the builds of 1.1.

## Targets and results

Figures from build f5 and its sign-off run s10, recorded in
`runs/signoff.csv`; the own checks ran in the same `make signoff`. Timing is
with 5% OCV and the locked uncertainty. The table of runs and the records are
in [runs/](runs/index.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func and bist, slow / typical / fast corner | >= 0 ns | +0.437 / +0.835 / +1.062 ns | s10 |
| Setup, shift and capture at 25 MHz, slow / typical / fast | >= 0 ns | +3.721 / +4.095 / +4.306 ns | s10 |
| Hold, every mode, slow / typical / fast | >= 0 ns | +0.292 / +0.161 / +0.084 ns (func and bist); +0.300 / +0.161 / +0.084 ns (shift and capture) | s10 |
| Port budgets: west streams, east streams, pass-through bus | 3.3, 4.2, 4.5 ns outside, from the mean clock arrival | met in func and bist at every corner | s10 |
| Port budgets: ring, TAP, and every port in scan | 40% of the period at the pin | met | s10 |
| Port-register skew of `clk` | 500 ps | 186 ps slow, 115 ps typical, 78 ps fast (mean arrival 2.60 ns slow) | s10 |
| Slew, capacitance, fanout, port buffers | Liberty, fanout 8 | met | s10 |
| Throughput | 480 cycles a block | 451 | bench, s10 |
| Fit | 40,000 cycles | 10,765 | bench, s10 |
| BIST and IDCODE through the TAP | 20,000 cycles, every flag right; IDCODE 0x24D45001 | 5,253, all 15 macros pass; four stuck-bit runs give their flags; IDCODE read; both also on the final netlist | bench and gatesim, s10 |
| Static IR drop, functional workload | 2% a rail | VDD 0.33%, VSS 0.32% | s10 |
| Static IR drop, 1.25 times BIST power (329 mW) | 2% a rail | VDD 1.25%, VSS 1.20% | `make ir-bist`, f5 |
| Scan | 16 chains within 2%, hops <= 200 um, a lockup at each clock change | 16 chains of 415 or 416 functional flops, longest hop 121.3 um, one lockup (`clk` to `ring_clk`) | `make scan-checks`, f5 |
| Scan shift and capture at gate level | every chain shifts; every observed pin flips its bit | 27,143 shifts, 0 errors; 265 capture patterns, 0 errors | `make scan-shift`, `make scan-capture`, f5 |
| Hold cells | 10% of cell area | 3.38% (2,284 cells) | `make hold-area`, f5 |
| Outline | about 2:1, as in 1.0 | die 3,205.44 x 1,602.72 um (5.137 mm2), core 422 rows, rows one site short at the west and east edges | s10 |
| GDS inside the die | every shape of every layer | 37 layers, 143,788,338 shapes, all inside | `make gds-inside`, f5 |
| Frame as in 1.0 | die, pins, supply pins and straps, tracks, view LEF | all the same; 198 edge rails one site shorter | `make base-compare`, f5 |
| Spare cells | about 120 clusters, every cell within about 150 um, under 3% of the cell area | 122 clusters, 1,586 cells; 144.3 um; 2.69%; every spare flop within 85.7 um of a `clk` leaf with room | `make spare-checks`, f5 |
| IDCODE tie pairs | bits 31 to 1, side by side near the TAP | 31 pairs, value 0x24D45001 rebuilt from the layout, each tie within 11.9 um of its gate | `make spare-checks`, f5 |
| Decap | none set | 158,136 cells, 5.38 nF at the typical corner | `make decap-capacitance`, f5 |
| Utilization | about 53% | 53.7% (cells 0.848 mm2, macros 1.900 mm2) | s10 |
| Layers | signals Metal1 to Metal5, TopMetal2 free | as limited; nothing on TopMetal2 | s10, `make views-check` |
| Size | about 31,000 placed, 62,000 locked ceiling | 50,950 placed, 1,586 of them spares (census of the release layout) | s10, `make census` |
| No unknown control output after reset | four-state | passes on the RTL and the final netlist | `make four-state`, `make four-state-gate`, f5 |
| Equivalence, final netlist to RTL | proof | passes (`scan_en` held at 0) | s10 |
| Coverage | 90% lines and branches | 99.1% lines, 97.4% branches | s10 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20; survivors worked out in runs/b1 | s10 |
| DRC and LVS | no marker | both pass with the kit's main rules (s10) and with its 862 rules including the extra ones (d2, on the same layout) | s10, d2 |
| Power, functional workload | none set | 108.7 mW at the typical corner | s10 |

## Status

| Milestone | State |
|---|---|
| Trial netlist: specification, model, RTL, testbench, constraints, flow through placement | closed |
| First full pass: scan, clock trees, routing, GDS, a whole sign-off run and RTL freeze | closed |
| Closure: observe registers (review T1), SIGNOFF PASS, extra DRC rules | closed |
| Hand-off views, integration documents and release 1.0 | closed |
| Release 1.1: edge rows, spare cells, IDCODE tie pairs, decap; review V1 to V5 and W1 to W9 | closed |

RTL freeze stands on the RTL of commit `1d91cbe`, with two changes since,
each with its reason in the design review: the observe registers and the kit
multiplexers in the handshake wrappers (commit `252abb9`, release 1.0), and
the IDCODE tie pairs of revision 1.1 (commit `f81a01e`). The combinational
paths from `cur_first` and `ref_first` to the two `ready` outputs are kept in
1.1; the interface document states them and the loop that they can close at
the chip, and a change to them is left to the first metal-only revision.

Open, with reasons, in the integration notes (section Known limits): 875
stuck-at pin faults on the blocking gates of the data inputs and 12 on the
handshake multiplexers cannot be detected (529 and 12 once equivalent faults
merge); the kit's density rules were not
run. The sign-off command's proof does not settle mutants 25, 90 and 101,
which runs/b1 works out by reading. The seven bench runs take about 41 to 48
s, near or over the 40 s at which the command notes that gatesim and mutants
slow down. A metal-only change that takes a spare cell leaves that whole
cluster out of the spare check's reach figure.

## Building

`make` rebuilds every result from the committed files in `build/`, which
should be a link to a scratch folder: synthesis, floorplan, placement with
scan insertion, clock tree, routing, GDS, the ECO and the hand-off views. A
stage is redone when the content of its inputs changes.

| Target | What it does |
|---|---|
| `make ci` | the CI run: model tests, case check, own checks on bad inputs, the testbench with coverage and mutants, the flow through placement with its checks, equivalence of the placed netlist (and of an altered copy, which must fail), and the early sign-off run |
| `make place`, `cts`, `route`, `gds`, `eco` | the flow up to that stage |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC for the chip, in `build/views` |
| `make checks` | the project's own checks on the final layout and the views, among them `gds-inside` (every GDS layer inside the die), `spare-checks` (spare clusters, IDCODE tie pairs, clock room), `base-compare` (die, pins, supply wiring, tracks and view LEF against release 1.0) and `decap-capacitance` |
| `make census`, `make input-faults` | the cell census and the count of undetectable input faults |
| `make integration-tables` | the generated tables of the integration notes, after `make signoff` |
| `make signoff` | everything from a clean checkout, the sign-off command and the own checks |
| `make cases` | the test cases, from the reference model |

The test command is `make ci`; `.ci/run` installs what it needs first. The
last CI run from a fresh clone with an empty `HOME` (commit `f2831e0`)
passed 10 of 10 in 688 s on 15 cores, beside the release run and the extra
DRC run.
`make signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`; from a
clean checkout of the same commit it took 101 minutes on 15 cores (build,
views, sign-off and own checks), beside that CI run and the extra DRC run.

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
