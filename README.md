# Rasalgethi-ME motion estimator

Rasalgethi-ME is the motion estimator of a 1080i standards converter. It
takes the current and previous luma fields, decimated 2:1 each way, finds a
motion vector for each of the 2,040 blocks of 16x8 samples, fits an affine
model of the camera pan to those vectors once a field, and sends vectors and
model to the interpolator. It is one flat block on IHP SG13G2 at 120 MHz, with
15 single-port SRAMs, full scan, memory BIST and an IEEE 1149.1 TAP.

![Routed layout after the ECO](doc/images/layout.png)

**The block is not signed off.** The whole sign-off run of the routed layout
(run s4, from a clean checkout) ended in SIGNOFF OPEN with `sdc` alone open,
on the reference of the stream and bus port budgets. The limits now count
those budgets from the mean clock arrival, and the timing group passes on the
same layout (run t8). The observe registers of the scan review (T1) are being
added, and the block will be closed again after them.

## Targets and results

Figures from the clean build f3 of commit `34d8392` and its whole sign-off
run s4 (see [runs/](runs/index.rst)), recorded in `runs/signoff.csv`. Later
commits change documents, records, one comment in the top module and an
unused SDC file; synthesis of the later RTL gives the same netlist, byte for
byte. The bench figures come from the same sign-off run, and the own checks
from `make signoff` on the same build. The testbench later gained one ring
timing check; run b3 reran bench, coverage, gatesim and mutants with it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode, slow corner | >= 0 ns | +0.448 ns (func and bist), +0.309 ns at the ports | s4 |
| Hold, every mode and corner | >= 0 ns | +0.086 ns (fast corner) | s4 |
| Port budgets, stream and bus from the mean arrival, others at the pin | 3.3, 4.2, 4.5 ns; 40% of the period | met in func, bist, shift and capture | t8 |
| Slew, capacitance, fanout, port buffers | Liberty, fanout 8 | met | s4 |
| Clock trees, port-register skew | 500 ps with macros | 185 ps (mean latency 2.76 ns, all-register skew 1.01 ns, clock slew 53 ps) | s4 |
| Throughput | 480 cycles a block | 451 | bench, s4 |
| Fit | 40,000 cycles | 10,765 | bench, s4 |
| BIST through the TAP | 20,000 cycles | 5,253, all 15 macros pass; passes on the final netlist | bench and gatesim, s4 |
| Static IR drop, functional workload | 2% a rail | 0.32% VDD, 0.34% VSS | s4 |
| Static IR drop, 1.25 times BIST power | 2% a rail | 1.16% VDD, 1.21% VSS | `make ir-bist` on f3 |
| Hold cells | 10% of cell area | 2.82% (1,792 cells) | `make hold-area` on f3 |
| Utilization | 53% | 52.9% routed (cells 0.818 mm2, macros 1.900 mm2) | s4 |
| Outline | about 2:1 | 3,205.44 x 1,602.72 um (2.0:1), core and die alike | s4 |
| Scan | 16 chains, within 2%, hops <= 200 um | 16 chains of 413 or 414, longest hop 149.5 um, one lockup (chain 9) | `make scan-checks` on f3 |
| Scan shift through every chain | all chains | 26,523 shifts, 0 errors | `make scan-shift` on f3 |
| No unknown control output after reset | four-state | passes on RTL and the final netlist | `make four-state-gate` on f3 |
| Equivalence, final netlist to RTL | proof | passes (scan_en held at 0) | s4 |
| Coverage | 90% lines and branches | 99.1% lines, 97.4% branches | s4 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 with the ring timing check (28 of 30 in s4); survivors worked out in runs/b1 | b3 |
| Antennas | none | none | s4 |
| DRC and LVS | no marker | both pass (the kit's 590 main rules; its extra rules and density not run) | s4 |
| Size | about 31,000 placed | 35,067 synthesized logic cells, 48,835 placed after routing and the ECO | s4 |
| Power, functional workload | none set | 107.4 mW at the typical corner | s4 |

## Status

| Milestone | State |
|---|---|
| Trial netlist: specification, model, RTL, testbench, constraints, flow through placement | done |
| First full pass: scan, clock trees, routing, GDS, a whole sign-off run and RTL freeze | done; `make signoff` runs from a clean checkout, SIGNOFF OPEN on `sdc` alone |
| Cases from the second review of the plan (S1 to S5) | done; each is fixed in the design and covered as `doc/design_review.rst` says |

RTL freeze is declared on the RTL of commit `1d91cbe`, the scan isolation of
the stream inputs (commit `5c38ffa` later moved one comment), with the
outline measured in f3: core and die 3,205.44 x
1,602.72 um (5.137 mm2), 6,678 sites by 424 rows, and 52.9% utilization
after routing and the ECO (runs/f3-freeze.rst). Later RTL changes need a
reason from a report, a review or a failing test.

Open is a gap in test coverage. The review of the scan isolation (T1 to T4
in `doc/design_review.rst`) found that about 1,300 stuck-at faults on the 264
blocked data inputs cannot be detected, which the integration notes list.
Observe-only registers on parity groups of those bits are the remedy.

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
| `make checks` | the project's own checks on the final layout |
| `make signoff` | everything from a clean checkout, the sign-off command and the own checks |
| `make cases` | the test cases, from the reference model |

The test command is `make ci`; `.ci/run` installs what it needs first. A CI
run takes about 12 minutes on 15 cores (17 beside a sign-off run). `make signoff SIGNOFF_FLAGS=--record`
also renews `runs/signoff.csv`; from a clean checkout it took 47 minutes on 15 cores (build, sign-off and own checks).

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
