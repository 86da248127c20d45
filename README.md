# Rasalgethi-ME motion estimator

Rasalgethi-ME is the motion estimator of a 1080i standards converter. It
takes the current and previous luma fields, decimated 2:1 each way, finds a
motion vector for each of the 2,040 blocks of 16x8 samples, fits an affine
model of the camera pan to those vectors once a field, and sends vectors and
model to the interpolator. It is one flat block on IHP SG13G2 at 120 MHz, with
15 single-port SRAMs, full scan, memory BIST and an IEEE 1149.1 TAP.

![Release layout, routed, after the ECO](doc/images/layout.png)

**The block is signed off.** `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of commit `e5a5651` (build f4, sign-off run s8) ends in
SIGNOFF PASS: 29 checks pass, and five have nothing to judge (frozen,
rebuilt, levels, faults, and record, which writes `runs/signoff.csv`). Every
own check passes on the same build. `signoff/pending`
is empty. Release `v1.0` is tagged on the commit that records that run.

## Targets and results

Figures from build f4 and its sign-off run s8, recorded in
`runs/signoff.csv`; the own checks ran in the same `make signoff`. Timing is
with 5% OCV and the locked uncertainty. The table of runs and the records are
in [runs/](runs/index.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func and bist, slow / typical / fast corner | >= 0 ns | +0.261 / +0.818 / +1.052 ns | s8 |
| Setup, shift and capture at 25 MHz, slow / typical / fast | >= 0 ns | +3.181 / +3.754 / +4.080 ns | s8 |
| Hold, every mode, slow / typical / fast | >= 0 ns | +0.277 / +0.160 / +0.085 ns (func and bist); +0.305 / +0.163 / +0.085 ns (shift and capture) | s8 |
| Port budgets: west streams, east streams, pass-through bus | 3.3, 4.2, 4.5 ns outside, from the mean clock arrival | met in func and bist at every corner | s8 |
| Port budgets: ring, TAP, and every port in scan | 40% of the period at the pin | met | s8 |
| Port-register skew of `clk` | 500 ps | 194 ps slow, 115 ps typical, 74 ps fast (mean arrival 2.61 ns slow) | s8 |
| Slew, capacitance, fanout, port buffers | Liberty, fanout 8 | met | s8 |
| Throughput | 480 cycles a block | 451 | bench, s8 |
| Fit | 40,000 cycles | 10,765 | bench, s8 |
| BIST through the TAP | 20,000 cycles, every flag right | 5,253, all 15 macros pass; four stuck-bit runs give their flags; passes on the final netlist | bench and gatesim, s8 |
| Static IR drop, functional workload | 2% a rail | VDD 0.32%, VSS 0.34% | s8 |
| Static IR drop, 1.25 times BIST power (321 mW) | 2% a rail | VDD 1.17%, VSS 1.11% | `make ir-bist`, f4 |
| Scan | 16 chains within 2%, hops <= 200 um, a lockup at each clock change | 16 chains of 415 or 416, longest hop 139.5 um, one lockup (chain 9, `clk` to `ring_clk`) | `make scan-checks`, f4 |
| Scan shift and capture at gate level | every chain shifts; every observed pin flips its bit | 26,655 shifts, 0 errors; 265 capture patterns, 0 errors | `make scan-shift`, `make scan-capture`, f4 |
| Hold cells | 10% of cell area | 3.48% (2,227 cells) | `make hold-area`, f4 |
| Outline | about 2:1, frozen at RTL freeze | die 3,205.44 x 1,602.72 um (5.137 mm2), core 422 rows | s8 |
| Utilization | about 53% | 53.3% (cells 0.826 mm2, macros 1.900 mm2) | s8 |
| Layers | signals Metal1 to Metal5, TopMetal2 free | as limited; nothing on TopMetal2 | s8, `make views-check` |
| Size | about 31,000 placed, 62,000 locked ceiling | 49,254 placed (census in runs/n1) | s8, `make census` |
| No unknown control output after reset | four-state | passes on the RTL and the final netlist | `make four-state`, `make four-state-gate`, f4 |
| Equivalence, final netlist to RTL | proof | passes (`scan_en` held at 0) | s8 |
| Coverage | 90% lines and branches | 99.1% lines, 97.4% branches | s8 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20; survivors worked out in runs/b1 | s8 |
| DRC and LVS | no marker | both pass with the kit's main rules (s8) and with its 862 rules including the extra ones (d1) | s8, d1 |
| Power, functional workload | none set | 108.0 mW at the typical corner | s8 |

## Status

| Milestone | State |
|---|---|
| Trial netlist: specification, model, RTL, testbench, constraints, flow through placement | closed |
| First full pass: scan, clock trees, routing, GDS, a whole sign-off run and RTL freeze | closed |
| Closure: observe registers (review T1), SIGNOFF PASS, extra DRC rules | closed |
| Hand-off views, integration documents and release 1.0 | closed |

RTL freeze is on the RTL of commit `1d91cbe`. One change followed, with its
reason from the review of the scan isolation (T1) and from sign-off run s5:
the observe registers on the blocked data inputs and the kit multiplexers in
the handshake wrappers (commit `252abb9`). The outline stayed as frozen: the
die is 3,205.44 x 1,602.72 um, and the core gives up one row at the north and
south edges so that the edge rails stay inside the die. The planned size is
corrected to about 49,000 placed instances at 8 search lanes, against the
first estimate of 31,000 and under the locked ceiling of 62,000; the census
of the release layout by class is in runs/n1.

Open, with reasons, in the integration notes (section Known limits): the
wells of the row-end cells reach 0.24 um past the west and east edges; 804
stuck-at pin faults on the blocking gates of the data inputs and 12 on the
handshake multiplexers cannot be detected; the kit's density rules were not
run. The sign-off command's proof does not settle mutants 25, 90 and 101,
which runs/b1 works out by reading. The seven bench runs take 48 s, over the
40 s at which the command notes that gatesim and mutants slow down.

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
| `make checks` | the project's own checks on the final layout and the views |
| `make census`, `make input-faults` | the cell census and the count of undetectable input faults |
| `make integration-tables` | the generated tables of the integration notes, after `make signoff` |
| `make signoff` | everything from a clean checkout, the sign-off command and the own checks |
| `make cases` | the test cases, from the reference model |

The test command is `make ci`; `.ci/run` installs what it needs first. The
last CI run from a fresh clone with an empty `HOME` (commit `e5a5651`) passed
10 of 10 in 20 minutes on 15 cores, beside a sign-off run. `make signoff
SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`; from a clean checkout
it took 71 minutes on 15 cores (build, views, sign-off and own checks),
beside that CI run and the extra DRC run.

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
