# Rasalgethi-ME motion estimator

Rasalgethi-ME is the motion estimator of a 1080i standards converter. It
takes the current and previous luma fields, decimated 2:1 each way, finds a
motion vector for each of the 2,040 blocks of 16x8 samples, fits an affine
model of the camera pan to those vectors once a field, and sends vectors and
model to the interpolator. It is one flat block on IHP SG13G2 at 120 MHz, with
15 single-port SRAMs, full scan, memory BIST and an IEEE 1149.1 TAP.

![Baseline of revision 1.4, routed (build f11)](doc/images/layout.png)

**Release 1.3 is the current release** (tag `v1.3`). It lowers the
function's power on new base layers in the frame of 1.0: clock gates on the
units that idle for most of a field and on the working units' register
groups, and reference SRAM banks enabled only where an offset reads their
words. Its ports behave as in release 1.2 cycle for cycle, and its IDCODE
reads 0x44D45001 (version 4). Its layout is build f9 of commit `29eae9e`,
signed off in run s16 (runs/f9).

**main holds the baseline of revision 1.4**, whose one aim is a clock
distribution for `clk` designed from the floorplan, with a shorter and even
insertion delay. The baseline keeps the function and frame of 1.3, reads
IDCODE 0x54D45001 (version 5), and adds a bench run for the mutant survivors
of 1.3. It is laid out with the released flow of 1.3. The distribution is
planned and reviewed (floorplan document, section Clock tree, and design
review K1 to K14) and is not yet built.

`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
`8b1acdd` (build f11) ends in SIGNOFF PASS: run s19 of
`signoff/motion_estimator.toml`, 30 checks passed, the locked energy goal
and the planted fault `flags_kept_in_reset` among them (frozen, rebuilt,
levels and record not applicable). Every own check passes on the same
build, `port-compare` against the RTL of 1.3, `energy-check` and the clock
figures among them. `signoff/pending` is empty. The figures below come from
f11 and s19 unless a row says otherwise; runs/f11 records the build beside
release 1.3, runs/k1 the survivor tests and runs/x1 the trial trees of the
clock plan. The bench, its cases and the design description to be locked
for 1.4 are those of commit `9a8cf00` (the bench's sources as at
`8b1acdd`).

## Release history

| Release | Commit | What changed | Why |
|---|---|---|---|
| 1.0 | tag `v1.0`, commit `7ae957f`; layout from build f4 of commit `e5a5651`, sign-off run s8 | The first release: the whole block, full scan with observe registers, memory BIST, the TAP, views and integration notes | First production hand-off |
| 1.1 | tag `v1.1`, commit `1020aec`, which records run s10; layout from build f5 of commit `f2831e0`, sign-off run s10 | New base layers on the same die, pins, supply pins and straps: rows cut back one site at the west and east edges; 122 spare clusters for metal-only changes; IDCODE version 2, every bit from a pair of tie cells; decap cells in the fill; clock leaves of at most seven sinks | The 1.0 GDS had wells 0.24 um past the die, and no spare cells, so any fix after tape-out would have needed every mask |
| 1.2 | tag `v1.2`, commit `60c377c`, which records runs s13 and s14; layout from build f6 of commit `2928385` | Metal-only change on the 1.1 base layers: both stream `ready` outputs from registers (four spare flops and eleven spare gates), the field start one cycle later, IDCODE version 3 (0x34D45001) from bit 28's tie pair; new masks Metal1 to Metal5 and Via1 to Via4; the kit's extra DRC rules found no marker on its layout (run d3) | In 1.1 each `ready` was decoded in the same cycle from the other stream's `valid` and `first`, which coupled the handshakes (a controller that derived a `valid` from a `ready` closed a loop at the chip) and gave the worst setup path |
| 1.3 | tag `v1.3`, commit `ce682e1`, which records runs f9, s16 and d4; layout from build f9 of commit `29eae9e`, sign-off run s16 | Power recovery on new base layers in the frame of 1.0: clock gates on the fit and solver, output, histogram, BIST, observe registers and intake streams; reference banks enabled only where an offset reads their words; clock gates on the register groups of the search, the SAD lanes and both strips; IDCODE version 4 (0x44D45001); every mask new. `power_mw` 61.35 against 107.90 for the baseline laid out without the fixes (s15), the workload's energy at 56.9% of the baseline's by the sign-off figure and 72.6% by the own estimate | Most registers loaded in every cycle though their units idle for most of a field, and a search read enabled all six reference banks where its lanes read from four on average (3.98 in the workload) |

Each release is built from its own commit: check it out, point `build` at an
empty folder and run `make signoff`. At `29eae9e` this builds 1.3 on new
base layers, as runs/f9 records. At `2928385` it rebuilds the 1.1
database, holds it to the digest of release build f5 and runs the change of
1.2 on it (`eco/rev12/` at that commit), with both sign-off configurations.
At `f2831e0` and `e5a5651` it builds 1.1 and 1.0. runs/q1 and runs/m1
record those builds, and runs/d3 the kit's extra DRC rules on the 1.2
layout.

![The change of revision 1.2: rerouted nets and the spare cells taken, at the west end of band N](doc/images/change_rev12.png)

## Targets and results

Figures of the baseline of revision 1.4 from build f11 of commit `8b1acdd`
and its sign-off run s19, recorded in `runs/signoff.csv`; the own checks ran
on the same build. Release 1.3's figures (f9, s16) stand beside them in
runs/f11. Timing is with 5% OCV and the locked uncertainty. The table of
runs and the records are in [runs/](runs/index.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Workload energy, sign-off figure `workload_energy_nj` | at most 1,420,614 nJ (85% of s15's 1,671,311) | 928,847 nJ (release 1.3: 950,346) | s19 |
| Workload energy, own estimate (each SRAM access at the Liberty's energy) | at most 1,672,034 nJ (85% of s15's 1,967,099) | 1,407,204 nJ (release 1.3: 1,428,699) | `make energy-check`, s19 |
| Function power `power_mw`, workload run `+test=workload +case=r1 +ring` | none; the goal is on energy | 59.97 mW (release 1.3: 61.35), `workload_ns` 15,489,536 | s19 |
| Mean `clk` arrival at the registers, slow corner, no derates | 2.0 ns for release 1.4 | 2.781 ns (2.748 ns in the sign-off run); release 1.3: 2.585 ns | `make clock-figures`, f11 |
| Port-register skew of `clk`, slow / typical / fast | 500 ps (sign-off); 200 ps at the slow corner for release 1.4 | 479 / 297 / 195 ps (release 1.3: 453 / 293 / 195) | s19, `make clock-figures` |
| Cells from the `clk` port to a register clock pin, gates and copies counted | 14 for release 1.4 | 23 to 32, median 28 (release 1.3: 31 to 38, mostly inverters) | `make clock-figures`, f11 and a rebuild of f9 |
| Spare flop to an ungated clock leaf with a free slot | 150 um for release 1.4 | 54 of 122 over 150 um, 947.6 um at most (release 1.3: 47, 963.5 um) | `make clock-figures`, f11 |
| Clock tree row of the power breakdown | no higher than this baseline's for release 1.4 | 9.64 mW, 2,323 cells (release 1.3: 10.80 mW) | `make power-breakdown`, s19 |
| Setup, func and bist, slow / typical / fast corner | >= 0 ns | +0.620 / +2.061 / +2.635 ns | s19 |
| Setup, shift and capture at 25 MHz, slow / typical / fast | >= 0 ns | +3.774 / +4.125 / +4.323 ns | s19 |
| Hold, every mode, slow / typical / fast | >= 0 ns | +0.254 / +0.150 / +0.088 ns (func and bist); +0.298 / +0.173 / +0.089 ns (shift and capture) | s19 |
| Port budgets: west streams, east streams, pass-through bus | 3.3, 4.2, 4.5 ns outside, from the mean clock arrival | met in func and bist at every corner | s19 |
| Port budgets: ring, TAP, and every port in scan | 40% of the period at the pin | met | s19 |
| Slew, capacitance, fanout, port buffers | Liberty, fanout 8 | met | s19 |
| Throughput | 480 cycles a block | 451 | bench, s19 |
| Fit | 40,000 cycles | 10,765 | bench, s19 |
| Ports against release 1.3 | every port cycle for cycle; the IDCODE is the one difference | the nine bench runs give the same port trace as the RTL of 1.3 (`29eae9e`) with its IDCODE set to version 5 | `make port-compare`, f11 |
| BIST and IDCODE through the TAP | 20,000 cycles, every flag right; IDCODE 0x54D45001 | 5,253, all 15 macros pass; four stuck-bit runs give their flags; IDCODE read; both also on the final netlist | bench and gatesim, s19 |
| Static IR drop, functional workload | 2% a rail | VDD 0.30%, VSS 0.24% | s19 |
| Static IR drop, 1.25 times BIST power | 2% a rail | VDD 1.09%, VSS 0.80% | `make ir-bist`, f11 |
| Scan | 16 chains within 2%, hops <= 200 um, a lockup at each clock change | 16 chains of 417 or 418 flops, longest hop 143.8 um, one lockup (`clk` to `ring_clk`) | `make scan-checks`, f11 |
| Scan shift and capture at gate level | every chain shifts; every observed pin flips its bit | 27,271 shifts, 0 errors; 265 capture patterns, 0 errors | `make scan-shift`, `make scan-capture`, f11 |
| Hold cells | 10% of cell area | 2.74% (2,061 cells) | `make hold-area`, f11 |
| Outline | about 2:1, as in 1.0 | die 3,205.44 x 1,602.72 um (5.137 mm2), core 422 rows, rows one site short at the west and east edges | s19 |
| GDS inside the die | every shape of every layer | 37 layers, 143,751,158 shapes, all inside | `make gds-inside`, f11 |
| Frame as in 1.0 | die, pins, supply pins and straps, tracks, view LEF | all the same | `make base-compare`, f11 |
| Spare cells | every cell within 150 um of a cluster | 122 clusters, 1,586 cells, none in use, 144.8 um, 2.69%; every spare flop within 120.9 um of a clock leaf with a free slot | `make spare-checks`, f11 |
| IDCODE tie pairs | bits 31 to 1, side by side near the TAP | 31 pairs, value 0x54D45001 | `make spare-checks`, f11 |
| Decap | none set | 158,075 cells, 5.38 nF at the typical corner | `make decap-capacitance`, f11 |
| Utilization | 50 to 56% (floorplan check's band) | 53.7% (cells 0.847 mm2, macros 1.900 mm2) | s19 |
| Layers | signals Metal1 to Metal5, TopMetal2 free | as limited; nothing on TopMetal2 | s19, `make views-check` |
| Size | about 31,000 placed, 62,000 locked ceiling | 50,313 placed, 1,586 of them spares; 34,508 cells without buffers and ties | s19 |
| No unknown control output after reset | four-state | passes on the RTL and the final netlist | `make four-state`, `make four-state-gate`, f11 |
| Equivalence, final netlist to RTL | proof | final to synthesized netlist proved in full (`scan_en` held at 0); synthesized netlist to RTL proved but for 165 of 24,040 points, which 20,000 random cycles compare | s19 |
| Coverage | 90% lines and branches | 99.0% lines, 96.8% branches | s19 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20; the five survivors show at no port in function, each with its reason (runs/k1); the flags kept through a reset, planted as a fault, fail the bench | s19 |
| Bench time | the command notes over 40 s | 59 s for the nine runs on an idle machine (k3), 75 s in s19 beside the own checks | k3 on `57b2d99`, s19 |
| DRC and LVS | no marker | both pass with the kit's main rules; the extra rules were not run on the baseline (release 1.3: run d4, no marker) | s19 |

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
| Revision 1.3 lock: the baseline's bench, cases and design description, and the energy goal in the locked limits | closed |
| Release 1.3: power recovery (three fixes), both energy figures under 85% of the baseline, the port comparison, every mask new, IDCODE version 4; review Z6 to Z11 | closed |
| Revision 1.4 baseline: IDCODE version 5, tests for the mutant survivors of 1.3, layout and sign-off with the flow of 1.3, the five clock figures with their scripts, the change plan of the distribution reviewed; review K1 to K14 | closed |
| Revision 1.4 lock: the baseline's bench, cases and design description, and the energy goal at the baseline's figure in the locked limits | open |
| Release 1.4: the clock distribution built and signed off against its five targets | open |

RTL freeze stands on the RTL of commit `1d91cbe`, with changes since, each
with its reason in the design review: the observe registers and the kit
multiplexers in the handshake wrappers (commit `252abb9`, release 1.0), the
IDCODE tie pairs of revision 1.1 (commit `f81a01e`), the registered `ready`
flags of revision 1.2 in `me_intake`, folded in commit `f63db0d`, the
IDCODE version 4 (commit `dfec36c`), the clock gates and bank selection
of revision 1.3 (commits `da39c55`, `3086c18` and `ee4bafb`, specification,
section Power recovery), and the IDCODE version 5 of revision 1.4 (commit
`3139594`).

Open, with reasons:

- Clock: the baseline misses four of the five clock targets of release 1.4
  by design, since its tree is that of the 1.3 flow: a mean arrival of
  2.781 ns, 479 ps of port skew (21 ps inside the sign-off limit of 500
  ps), 23 to 32 cells, and 54 spare flops more than 150 um from an ungated
  leaf with room. The plan meets all five on trial x1 (runs/x1), but its
  tree power is 9.60 mW against the baseline's 9.64 mW on a model that
  reads 2.3% high, and no trial was routed or run through the sign-off
  power check. The plan also needs the spare check to count an unloaded
  leaf of `clk` as a leaf with free slots, and the power breakdown's clock
  tree row to take the new cell names.
- Tools: the flow's clock tree settings (`flow/config.mk`) hold a skew bound
  that only the router's tree builder takes, outside `tools/`; the plan
  moves it there when the flow changes for 1.4.
- Mutants: five survivors in s19, each named by file, line and change in
  runs/k1. The left-edge mask of `u_ref_strip`, the y rounding bit of the
  global model and the solver's sign flip outside `COLLECT` are equivalent;
  a vector bank's read flag and `model_valid` set early in `SEND` change
  nothing at any port in function. These reasons rest on reading the RTL
  and on `make hand-mutants`, not on a proof. A power-only mutant (an enable
  stuck on) changes no port, so only the power check would see it.
- The nine bench runs take 59 s on an idle machine (75 s in s19), over the
  40 s at which the command notes that gatesim and mutants slow down; the
  rounding run for the survivor takes 12 s of it, because its model needs a
  whole field.
- Test: 803 stuck-at pin faults on the blocking gates of the data inputs
  and 12 on the handshake multiplexers cannot be detected (`make
  input-faults`, f11; integration notes, section Known limits).
- DRC: the kit's density rules were not run, and the flow draws no metal
  fill. The extra rules were not run on the baseline of 1.4.
- The sign-off command's rtl check, synthesized netlist against the RTL,
  settles 165 of 24,040 compare points (`u_fit.start_x` and others) by
  20,000 random cycles, not by proof, as in 1.2 and 1.3; its equiv check,
  final netlist against the synthesized one, proves every output, register
  and macro input.
- The power check weights an SRAM's clock energy by the product of its
  enable duties although the macro clocks are gated, so it credits a bank
  enabled less often with more than it saves (power document, section SRAM
  energy in the sign-off figure). Both energy figures are recorded.
- The one changed tie connection of the IDCODE moved the placement, and the
  tree of the baseline differs from that of 1.3: 0.2 ns later on average,
  26 ps more port skew, 1.16 mW less (runs/f11).

## Building

`make` rebuilds every result from the committed files in `build/`, which
should be a link to a scratch folder: synthesis, floorplan, placement with
scan insertion, clock tree, routing, GDS, the ECO stage on the routed
database and the hand-off views from its layout. A stage is redone when the
content of its inputs changes.

| Target | What it does |
|---|---|
| `make ci` | the CI run: model tests, case check, own checks on bad inputs, lock, design, testbench, coverage and mutants, the port comparison with the RTL of release 1.3 and its negative, the flow through placement with its checks, equivalence of the placed netlist (and of an altered copy, which must fail), and the early sign-off run |
| `make place`, `cts`, `route`, `gds`, `eco` | the flow up to that stage |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC for the chip, and the text views, in `build/views` |
| `make checks` | the own checks of the final layout, among them `gds-inside`, `spare-checks` (spare clusters, IDCODE tie pairs, the 150 um reach and clock room), `base-compare` (die, pins, supply wiring, tracks and view LEF against release 1.0), `decap-capacitance`, `port-compare` (every port cycle for cycle against the RTL of release 1.3), the views checks, `energy-check` (the own energy estimate against its bound) and `clock-figures`, each with its negative |
| `make census`, `make input-faults` | the cell census and the count of undetectable input faults |
| `make clock-gate-view` | picture and table of the clock gates and their copies against their registers and leaves (`doc/images/clock_gates.png`) |
| `make integration-tables` | the generated tables of the integration notes, after `make signoff` |
| `make power-breakdown` | function power of a sign-off run by unit and kind, SRAM accesses and the own SRAM energy estimate (`POWER_RUN`, `POWER_RUN_NAME`), beside an earlier breakdown with `POWER_BASELINE` (such as `doc/generated/power_breakdown_s17.json`, release 1.3), after `make signoff`; `power-breakdown-negative` holds it to damaged copies |
| `make signoff` | everything from a clean checkout: the sign-off run and the own checks side by side, then the energy checks and the clock figures on the run |
| `make cases` | the test cases, from the reference model |
| `make clock-figures` | the five clock figures of revision 1.4 on the final layout: mean `clk` arrival, port-register skew at every corner, cells on every register's clock path, the spares' reach to an ungated leaf and the clock tree's power row; the 1.4 limits as options (`CLOCK_LIMITS`), and `clock-figures-negative` |
| `make clock-plan`, `make clock-plan-trial` | the derivation of the planned distribution and its tables (`doc/generated/clock_plan.rst`), and the trial tree on the baseline's placement that they rest on; `clock-plan-negative` |
| `make hand-mutants` | the survivors of the mutant check written by hand into copies of the RTL: the one with a test must fail, the others pass every run (about 10 minutes) |

The test command is `make ci`; `.ci/run` installs what it needs first. CI
from a fresh clone of commit `4a32f4e` with an empty `HOME` passed 12 of 12
steps in 12 minutes on 15 cores, and from one of `8b1acdd` in 17 minutes
with the record build f11 running beside it (lock, design, bench with coverage and mutants, the port comparison and
its negative, the flow through placement with its checks, equivalence and
the early sign-off run among them). `make signoff SIGNOFF_FLAGS=--record`
also renews `runs/signoff.csv`; from a clean checkout of commit `8b1acdd`
it took 46 minutes on 15 cores (build f11), 35 minutes of it in the sign-off
command's routing check.

## Tools

The project needs the `signoff` command, which is its sign-off, and the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts, OpenROAD
for pictures, KLayout for the GDS, Verilator, and Python 3 with NumPy and
pytest. The IHP SG13G2 kit and its SRAMs come from the installed PDK.

## Documents

- [doc/specification.rst](doc/specification.rst): the function, exact to the bit, and the sizes
- [doc/interface.rst](doc/interface.rst): ports, word formats, registers, TAP and reset rules
- [doc/floorplan.rst](doc/floorplan.rst), [doc/power.rst](doc/power.rst): floorplan, pins, clock tree and the planned distribution of revision 1.4, power grid, drop budget and function power
- [doc/integration.rst](doc/integration.rst): notes for the chip
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [runs/](runs/index.rst): the table of runs and a record of each run that decided something
