# Rasalgethi-ME motion estimator

Rasalgethi-ME is the motion estimator of a 1080i standards converter. It
takes the current and previous luma fields, decimated 2:1 each way, finds a
motion vector for each of the 2,040 blocks of 16x8 samples, fits an affine
model of the camera pan to those vectors once a field, and sends vectors and
model to the interpolator. It is one flat block on IHP SG13G2 at 120 MHz, with
15 single-port SRAMs, full scan, memory BIST and an IEEE 1149.1 TAP.

![Revision 1.4 with the three RTL mends and the present clock tree settings, routed (build f15)](doc/images/layout.png)

**Release 1.3 is the current release** (tag `v1.3`). It lowers the
function's power on new base layers in the frame of 1.0: clock gates on the
units that idle for most of a field and on the working units' register
groups, and reference SRAM banks enabled only where an offset reads their
words. Its ports behave as in release 1.2 cycle for cycle, and its IDCODE
reads 0x44D45001 (version 4). Its layout is build f9 of commit `29eae9e`,
signed off in run s16 (runs/f9).

**main holds revision 1.4 in progress.** Its one aim is a clock
distribution for `clk` designed from the floorplan, with a shorter and even
insertion delay, which is planned and reviewed (floorplan document, section
Clock tree, and design review K1 to K14) but not yet built. On the baseline
(IDCODE 0x54D45001, version 5, laid out with the released flow of 1.3) main
now carries three mends of the RTL, which release 1.3 lacks as well:

- The TAP loads its instruction and the BIST run level on the falling TCK
  edge in Update-IR and Update-DR, as IEEE 1149.1 asks, so the function is
  held from 12 `clk` cycles after that edge at any TCK rate.
- A core reset copies the settings word at its next-to-last edge, and the
  first field takes the copy only once the update flag has shown no change
  that could have met it; otherwise it waits for the update's own copy. No
  field can run with a mixture of two settings words.
- The RTL assertions hold off in scan and until the reset after it.

The mended design is laid out by a new run of the whole flow, not by an ECO,
with the tree builder's repeaters up to 300 um apart and its leaf clusters
at most 175 um across, which keep each of the five clock figures within the
baseline's (runs/j1). `make signoff SIGNOFF_FLAGS=--record` from an empty
folder at commit `e8418fc` ends in SIGNOFF PASS: run s25 of
`signoff/motion_estimator.toml`, 30 checks passed, the lock, the locked
energy goal and the planted fault `flags_kept_in_reset` among them. Its
layout is build f15, whose final DEF equals that of build f14 of commit
`9b32873` (sign-off run s24, also SIGNOFF PASS); the commits since
`e8418fc` change only documents, records and generated tables. Every own
check passes on the same build, `port-compare` against the RTL of 1.3 with
its three declared differences, `energy-check` and the clock figures with
the baseline's limits among them. `signoff/pending` is empty. The figures
below come from f15 and s25 unless a row says otherwise; runs/j1 records
the tree settings and these runs, runs/h1 the mends and their tests,
runs/f11 the baseline beside release 1.3, runs/k1 the survivor tests and
runs/x1 the trial trees of the clock plan.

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

Figures of main, the baseline of revision 1.4 with the three mends, from
build f15 and its sign-off run s25 on commit `e8418fc`, recorded in
`runs/signoff.csv`; the own checks ran on the same build. The baseline's
figures (f11, s19) stand beside them in runs/j1 and in brackets below where
they differ, and release 1.3's (f9, s16) in runs/f11. Timing is with 5% OCV
and the locked uncertainty. The table of runs and the records are in
[runs/](runs/index.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Workload energy, sign-off figure `workload_energy_nj` | at most 1,420,614 nJ (85% of s15's 1,671,311) | 922,184 nJ (baseline 928,847; release 1.3: 950,346) | s25 |
| Workload energy, own estimate (each SRAM access at the Liberty's energy) | at most 1,672,034 nJ (85% of s15's 1,967,099) | 1,400,535 nJ (baseline 1,407,204; release 1.3: 1,428,699) | `make energy-check`, s25 |
| Function power `power_mw`, workload run `+test=workload +case=r1 +ring` | none; the goal is on energy | 59.54 mW (baseline 59.97; release 1.3: 61.35), `workload_ns` 15,489,536 | s25 |
| Mean `clk` arrival at the registers, slow corner, no derates | 2.0 ns for release 1.4 | 1.893 ns (1.873 ns in the sign-off run); baseline 2.781 ns, release 1.3: 2.585 ns | `make clock-figures`, f15 |
| Port-register skew of `clk`, slow / typical / fast | 500 ps (sign-off); 200 ps at the slow corner for release 1.4 | 459 / 288 / 189 ps (baseline 479 / 297 / 195; release 1.3: 453 / 293 / 195) | s25, `make clock-figures` |
| Cells from the `clk` port to a register clock pin, gates and copies counted | 14 for release 1.4 | 16 to 22, median 20, 1,756 of the 2,202 cells inverters (baseline 23 to 32, median 28; release 1.3: 31 to 38) | `make clock-figures`, f15 |
| Spare flop to an ungated clock leaf with a free slot | 150 um for release 1.4 | 50 of 122 over 150 um, 847.8 um at most (baseline 54, 947.6 um; release 1.3: 47, 963.5 um) | `make clock-figures`, f15 |
| Clock tree row of the power breakdown | no higher than the baseline's for release 1.4 | 9.30 mW, 2,273 instances (baseline 9.64 mW, 2,323; release 1.3: 10.80 mW) | `make energy-check`, s25 |
| Setup, func and bist, slow / typical / fast corner | >= 0 ns | +0.851 / +2.341 / +2.836 ns | s25 |
| Setup, shift and capture at 25 MHz, slow / typical / fast | >= 0 ns | +3.206 / +3.764 / +4.075 ns | s25 |
| Hold, every mode, slow / typical / fast | >= 0 ns | +0.246 / +0.157 / +0.090 ns (func and bist); +0.302 / +0.171 / +0.092 ns (shift and capture) | s25 |
| Port budgets: west streams, east streams, pass-through bus | 3.3, 4.2, 4.5 ns outside, from the mean clock arrival | met in func and bist at every corner | s25 |
| Port budgets: ring, TAP, and every port in scan | 40% of the period at the pin | met | s25 |
| Slew, capacitance, fanout, port buffers | Liberty, fanout 8 | met | s25 |
| Throughput | 480 cycles a block | 451 | bench, s25 |
| Fit | 40,000 cycles | 10,765 | bench, s25 |
| Ports against release 1.3 | every port cycle for cycle, but for the IDCODE and the three mends | eight of the eleven bench runs give the same port trace as the RTL of 1.3 (`29eae9e`) with its IDCODE set to version 5; the BIST run (every BIST start holds the function half a TCK period earlier), the scan run and the run of ring updates at the end of a reset differ, as `PORT_DIFFER` declares, and release 1.3 fails them | `make port-compare`, f15 |
| BIST and IDCODE through the TAP | 20,000 cycles, every flag right; IDCODE 0x54D45001; no stream word taken from 12 cycles after the falling TCK edge in Update-DR | 5,253 at TCK 50 ns, all 15 macros pass; four stuck-bit runs give their flags; IDCODE read; the last word at 3 cycles after that edge with TCK at 200, 300 and 500 ns; also on the final netlist | bench and gatesim, s25 |
| Static IR drop, functional workload | 2% a rail | VDD 0.29%, VSS 0.23% | s25 |
| Static IR drop, 1.25 times BIST power | 2% a rail | VDD 1.09%, VSS 0.79% | `make ir-bist`, f15 |
| Scan | 16 chains within 2%, hops <= 200 um, a lockup at each clock change | 16 chains of 418 or 419 flops (6,689), longest hop 155.2 um, one lockup (`clk` to `ring_clk`) | `make scan-checks`, f15 |
| Scan shift and capture at gate level | every chain shifts; every observed pin flips its bit | 27,283 shifts, 0 errors; 265 capture patterns, 0 errors | `make scan-shift`, `make scan-capture`, f15 |
| Hold cells | 10% of cell area | 2.01% (1,483 cells) | `make hold-area`, f15 |
| Outline | about 2:1, as in 1.0 | die 3,205.44 x 1,602.72 um (5.137 mm2), core 422 rows, rows one site short at the west and east edges | s25 |
| GDS inside the die | every shape of every layer | 37 layers, 143,722,101 shapes, all inside | `make gds-inside`, f15 |
| Frame as in 1.0 | die, pins, supply pins and straps, tracks, view LEF | all the same | `make base-compare`, f15 |
| Spare cells | every cell within 150 um of a cluster | 122 clusters, 1,586 cells, none in use, 145.0 um, 2.71% | `make spare-checks`, f15 |
| IDCODE tie pairs | bits 31 to 1, side by side near the TAP | 31 pairs, value 0x54D45001 | `make spare-checks`, f15 |
| Decap | none set | 158,835 cells, 5.41 nF at the typical corner | `make decap-capacitance`, f15 |
| Utilization | 50 to 56% (floorplan check's band) | 53.6% (cells 0.840 mm2, macros 1.900 mm2) | s25 |
| Layers | signals Metal1 to Metal5, TopMetal2 free | as limited; nothing on TopMetal2 | s25, `make views-check` |
| Size | about 31,000 placed, 62,000 locked ceiling | 49,715 placed, 1,586 of them spares and 15 macros; 34,535 cells without buffers and ties | `make census`, f15; s25 |
| No unknown control output after reset | four-state | passes on the RTL and the final netlist | `make four-state`, `make four-state-gate`, f15 |
| Equivalence, final netlist to RTL | proof | final to synthesized netlist proved in full (`scan_en` held at 0); synthesized netlist to RTL proved but for 165 of 24,049 points, which 20,000 random cycles compare | s25 |
| Coverage | 90% lines and branches | 99.1% lines, 97.4% branches | s25 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20; the five survivors show at no port in function, each with its reason (runs/k1), and `make hand-mutants` passes with the eleven runs (runs/h1); the flags kept through a reset, planted as a fault, fail the bench | s25 |
| Bench time | the command notes over 40 s | 47 s for the eleven runs in s25 beside the own checks, 54 s in CI; 59 s for the nine runs of the baseline on an idle machine (k3) | s25, CI of `5556505`, k3 |
| DRC and LVS | no marker | both pass with the kit's main rules; the extra rules were not run on revision 1.4 (release 1.3: run d4, no marker) | s25 |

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
| Revision 1.4 mends: the TAP's updates on the falling TCK edge, the settings copy at the end of a core reset, the RTL assertions in scan; a test for each that fails before the mend; a new layout by the flow and SIGNOFF PASS (runs/h1) | closed |
| Revision 1.4 clock tree of the mended layout: each of the five clock figures within the baseline's, held by `make clock-figures` (runs/j1) | closed |
| Interface and specification: the ring's fourth shifting edge, the histogram row at 12 lanes, and seven points stated where a reader looks | closed |
| Revision 1.4 lock: the bench, cases and design description, and the energy goal in the locked limits | open |
| Release 1.4: the clock distribution built and signed off against its five targets | open |

RTL freeze stands on the RTL of commit `1d91cbe`, with changes since, each
with its reason in the design review: the observe registers and the kit
multiplexers in the handshake wrappers (commit `252abb9`, release 1.0), the
IDCODE tie pairs of revision 1.1 (commit `f81a01e`), the registered `ready`
flags of revision 1.2 in `me_intake`, folded in commit `f63db0d`, the
IDCODE version 4 (commit `dfec36c`), the clock gates and bank selection
of revision 1.3 (commits `da39c55`, `3086c18` and `ee4bafb`, specification,
section Power recovery), the IDCODE version 5 of revision 1.4 (commit
`3139594`), and its three mends: the TAP's falling-edge updates (commit
`c6af529`), the assertions in scan (`e174841`) and the settings copy at the
end of a core reset (`041e26a`), recorded in runs/h1.

Open, with reasons:

- Clock: main meets two of the five clock targets of release 1.4, the mean
  arrival (1.893 ns against 2.0 ns) and the tree row (9.30 mW against the
  baseline's 9.64 mW), and misses three: 459 ps of port skew against 200 ps
  (41 ps inside the sign-off limit of 500 ps), 16 to 22 cells against 14,
  and 50 spare flops more than 150 um from an ungated leaf with room
  against none. `make clock-figures` holds the layout to the baseline's
  figures by default; at the fast corner its port skew of 189 ps is 6 ps
  inside the baseline's 195 ps, and the routed trials of runs/j1 gave 186
  to 201 ps there, so a new placement may miss it. The plan meets all five
  targets on trial x1 (runs/x1) on the baseline's placement, but its tree
  power is 9.60 mW, above f15's 9.30 mW, on a model that reads 2.3% high,
  and no trial of it was routed or run through the sign-off power check.
  Its baseline figures and the energy goal planned for the lock of 1.4
  refer to f11 (928,847 nJ; f15 922,184 nJ). The plan also needs the spare
  check to count an unloaded leaf of `clk` as a leaf with free slots, and
  the power breakdown's clock tree row to take the new cell names.
- The `tck` tree is 12 to 13 cells deep (the tree builder's report), with
  a mean arrival of 1.048 ns at the slow corner (views of f15) against
  0.48 ns in the baseline f11; it grew with the mends (1.306 ns in f13,
  with the tree builder settings of 1.3), and the cause has not been looked
  into. The TAP's timing passes in s25 (`tap_tdo` keeps 3.206 ns of output
  setup slack in shift at the slow corner).
- Settings: the skew test (`make ring-skew`) models the crossing by fixed
  delays on a copy of the RTL, within the bound of its constraint, and a
  late first synchronizer stage by the toggle's delay; metastability itself
  is not simulated. The bench checks the edge of a field start that a ring
  update meets at ports, but not the settings that field runs with, which
  only the skew test reads inside the block.
- Ports: the port comparison with release 1.3 is not cycle for cycle in
  three runs, which differ by design (`PORT_DIFFER` in the Makefile); there
  it checks only that the working run passes and that the two differ.
- Tools: the flow's clock tree settings (`flow/config.mk`) hold a skew bound
  that only the router's tree builder takes, outside `tools/`; the plan
  moves it there when the clock distribution of 1.4 changes the flow.
- Mutants: five survivors in s25, each named by file, line and change in
  runs/k1 (now `me_ref_strip.sv:394`, `me_search.sv:1005`,
  `me_sram_512x32.sv:91`, `me_fit.sv:297` and `me_solve.sv:366`). The
  left-edge mask of `u_ref_strip`, the y rounding bit of the global model
  and the solver's sign flip outside `COLLECT` are equivalent; a vector
  bank's read flag and `model_valid` set early in `SEND` change nothing at
  any port in function. These reasons rest on reading the RTL and on `make
  hand-mutants`, not on a proof. A power-only mutant (an enable stuck on)
  changes no port, so only the power check would see it.
- The eleven bench runs took 47 s in s25 and 54 s in CI, over the 40 s at
  which the command notes that gatesim and mutants slow down; the rounding
  run for a survivor takes about 12 s of it, because its model needs a
  whole field.
- Test: 789 stuck-at pin faults on the blocking gates of the data inputs
  and 12 on the handshake multiplexers cannot be detected (`make
  input-faults`, f15; integration notes, section Known limits).
- DRC: the kit's density rules were not run, and the flow draws no metal
  fill. The extra rules were not run on revision 1.4.
- The sign-off command's rtl check, synthesized netlist against the RTL,
  settles 165 of 24,049 compare points (`u_fit.start_x` and others) by
  20,000 random cycles, not by proof, as in 1.2 and 1.3; its equiv check,
  final netlist against the synthesized one, proves every output, register
  and macro input.
- The power check weights an SRAM's clock energy by the product of its
  enable duties although the macro clocks are gated, so it credits a bank
  enabled less often with more than it saves (power document, section SRAM
  energy in the sign-off figure). Both energy figures are recorded.
- The tree builder's result follows small changes of the placement: the
  one changed tie connection of the IDCODE put the baseline's tree 0.2 ns
  later than 1.3's on average (runs/f11), and the present settings were
  chosen on trials of the mended placement (runs/j1), so a new placement
  may need them chosen again.
- The layout is a new run of the flow, so no ECO or metal change of an
  earlier release applies to it, and no change was made on the baseline's
  routed database; the change of release 1.2 and its scripts stand at
  commit `2928385` (`eco/rev12/`), as the release history says.

## Building

`make` rebuilds every result from the committed files in `build/`, which
should be a link to a scratch folder: synthesis, floorplan, placement with
scan insertion, clock tree, routing, GDS, the ECO stage on the routed
database and the hand-off views from its layout. A stage is redone when the
content of its inputs changes.

| Target | What it does |
|---|---|
| `make ci` | the CI run: model tests, case check, own checks on bad inputs, lock, design, testbench, coverage and mutants, the port comparison with the RTL of release 1.3 and its negative, the settings skew test and its negative, the flow through placement with its checks, equivalence of the placed netlist (and of an altered copy, which must fail), and the early sign-off run |
| `make place`, `cts`, `route`, `gds`, `eco` | the flow up to that stage |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC for the chip, and the text views, in `build/views` |
| `make checks` | the own checks of the final layout, among them `gds-inside`, `spare-checks` (spare clusters, IDCODE tie pairs, the 150 um reach and clock room), `base-compare` (die, pins, supply wiring, tracks and view LEF against release 1.0), `decap-capacitance`, `port-compare` (every port cycle for cycle against the RTL of release 1.3), the views checks, `energy-check` (the own energy estimate against its bound) and `clock-figures`, each with its negative |
| `make census`, `make input-faults` | the cell census and the count of undetectable input faults |
| `make clock-gate-view` | picture and table of the clock gates and their copies against their registers and leaves (`doc/images/clock_gates.png`) |
| `make integration-tables` | the generated tables of the integration notes, after `make signoff` |
| `make power-breakdown` | function power of a sign-off run by unit and kind, SRAM accesses and the own SRAM energy estimate (`POWER_RUN`, `POWER_RUN_NAME`), beside an earlier breakdown with `POWER_BASELINE` (such as `doc/generated/power_breakdown_s17.json`, release 1.3), after `make signoff`; `power-breakdown-negative` holds it to damaged copies |
| `make signoff` | everything from a clean checkout: the sign-off run and the own checks side by side, then the energy checks and the clock figures on the run |
| `make cases` | the test cases, from the reference model |
| `make clock-figures` | the five clock figures of revision 1.4 on the final layout: mean `clk` arrival, port-register skew at every corner, cells on every register's clock path, the spares' reach to an ungated leaf and the clock tree's power row; held by default to the baseline's figures (`CLOCK_BASELINE`, build f11), other limits such as the 1.4 targets (`CLOCK_TARGETS`) through `CLOCK_LIMITS`, and `clock-figures-negative` |
| `make clock-plan`, `make clock-plan-trial` | the derivation of the planned distribution and its tables (`doc/generated/clock_plan.rst`), and the trial tree on the baseline's placement that they rest on; `clock-plan-negative` |
| `make ring-skew` | the settings crossing at the end of a core reset on a copy of the RTL whose held word and update toggle reach `clk` through unequal delays (`tb/me_ring_skew_tb.sv`); `ring-skew-negative` |
| `make hand-mutants` | the survivors of the mutant check written by hand into copies of the RTL: the one with a test must fail, the others pass every run (about 10 minutes) |

The test command is `make ci`; `.ci/run` installs what it needs first. CI
from a fresh clone of commit `5556505` with an empty `HOME` passed 14 of 14
steps in 11 minutes on 15 cores, on an otherwise idle machine (lock, design,
bench with coverage and mutants, the port comparison and
its negative, the settings skew test and its negative, the flow through
placement with its checks, equivalence and the early sign-off run among
them). `make signoff SIGNOFF_FLAGS=--record` also renews
`runs/signoff.csv`. `make signoff` of the record build f15 took 37 minutes
from an empty folder with 6 threads, the layout 3 of them to its final DEF
and the sign-off run s25 with the own checks beside it about 30, most of it
in the sign-off command's macro, LVS and routing checks.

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
