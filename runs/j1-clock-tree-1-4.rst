The clk tree of the mended layout brought back to the baseline's figures (j0, j1 A to J, f14, s24, f15, s25)
============================================================================================================

The three RTL mends of revision 1.4 were laid out by a new run of the flow
(build f13, runs/h1). The placement moved, and the unchanged tree builder
built a tree of ``clk`` with 3,110 cells, 31 to 40 cells deep, a mean
arrival of 2.792 ns, 485 / 301 / 204 ps of port skew and a tree row of
11.18 mW, each worse than the baseline's (build f11, sign-off run s19). The
mends themselves add three flip-flops to the settings ring and move five
TAP registers to the falling TCK edge; they need no more clock cells.

Two ways back were open: the mends as a change on the baseline's routed
database with its spare cells, which keeps its tree, or a flow run whose
tree meets the figures. The tree builder's settings were tried first, on a
copy of f13's placement, because that needs no functional change on a
routed database; they were enough, so the change on the baseline's
database was not started.

Cause
-----

The tree builder sets its repeaters at least 151.2 um apart on this kit
(CTS-0916: "-distance_between_buffers is taken as 151.2 um. Less would only
make the tree deep"), and the flow asked for 100 um. The trunk that spans
the 3.2 mm die is then a chain of small inverters, 40 to 120 ps each at the
slow corner, and its length, not the gates, sets the depth (runs/v1,
section Clock tree levels). In f13, 2,481 of the 3,054 cells on the
registers' clock paths are inverters. How many the builder strings follows
the placement: the baseline's placement gave 23 to 32 cells with the same
settings, that of the mends 31 to 40.

Baseline rebuilt (j0)
---------------------

Commit ``ca7eb68`` (the baseline before the mends) was built again with
``make all`` and 6 threads. Its final DEF equals that of f11 without its
header (SHA-256 ``d6ee8766...``), so its clock tree step is that of the
baseline, and serves as the reference for the trials' estimates below:
1,951 clock cells created by the builder, 23 to 32 cells on a register's
clock path (median 28), a mean arrival of 2.706 ns on placement parasitics
(2.781 ns on the routed views), 54 spare flops beyond 150 um, and 8.11 mW
for the clock group of the timer's power report on placement parasitics
(9.64 mW in the sign-off power check).

Trials at the clock tree step (j1 A to J)
-----------------------------------------

Each trial ran the flow's clock tree step (clock gate copies, the tree
builder, the repair behind the tree) with 4 threads on a copy of f13's
placement, with ``CTS_ARGS`` changed as the table says and the flow's other
settings (clusters of seven, a skew bound of 0.3 ns, time behind gates left
out). The figures were taken on the step's database with placement
parasitics at the slow corner, without derates, by the timing walk of
``scripts/clock_figures.tcl`` (arrival and cell count), the spare count of
``scripts/clock_figures.py`` on the step's DEF, and ``report_power`` with
its default activity (the clock group). These are estimates; the routed
figures follow in the next section.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the flow of f13
     - Cells created by the builder
     - Cells on a register's clock path (median)
     - Mean arrival (ns)
     - Clock group (mW)
     - Spares beyond 150 um
   * - f13
     - none
     - 2,711
     - 31 to 40 (37)
     - 2.701
     - 9.12
     - 51
   * - j0
     - none (baseline's placement)
     - 1,951
     - 23 to 32 (28)
     - 2.706
     - 8.11
     - 54
   * - A
     - no inverters
     - 1,853
     - 20 to 27 (the builder's report)
     - latency 3.47 to 4.32 (the builder's report)
     - \-
     - \-
   * - B
     - repeaters up to 300 um apart
     - 1,814
     - 15 to 22 (20)
     - 1.891
     - 7.47
     - 56
   * - C
     - B and no inverters
     - 1,790
     - 15 to 20 (18)
     - 2.564
     - \-
     - \-
   * - D
     - B, clusters of at most 150 um across
     - 1,912
     - 22 to 28 (26)
     - 2.303
     - 7.74
     - 49
   * - E
     - B, clusters of at most 100 um
     - 2,135
     - 21 to 27 (25)
     - 2.342
     - 7.98
     - 45
   * - F
     - B, clusters of at most 200 um
     - 1,857
     - 17 to 23 (21)
     - 2.091
     - 7.44
     - 47
   * - G
     - repeaters up to 250 um, clusters of at most 150 um
     - 2,046
     - 15 to 20 (19)
     - 1.822
     - 8.15
     - 46
   * - H
     - B, clusters of at most 175 um
     - 1,854
     - 16 to 22 (20)
     - \-
     - 7.64
     - 50
   * - I
     - repeaters up to 350 um, clusters of at most 150 um
     - 2,007
     - 15 to 20 (19)
     - \-
     - 8.07
     - 47
   * - J
     - repeaters up to 400 um, clusters of at most 200 um
     - 1,807
     - 13 to 19 (17)
     - \-
     - 7.40
     - 49

For H, I and J the cell counts and spares are those of the routed layout
(next section), which equal those of the step for the trials measured at
both. Buffers alone (A, C) made slower stages than inverter pairs. A longer
repeater span (B) halved the depth, but filled the ungated leaves to seven
sinks over wider areas, so fewer of them stood near the spare flops (56
beyond 150 um against the baseline's 54). A bound on a cluster's span
brings back leaves near the spares at the cost of leaf cells: 150 um (D)
gave 49 spares beyond 150 um for 1,912 cells, 100 um (E) 45 for 2,135. In
every trial the tree builder left the time behind the gates and copies out
of its balancing, as the flow asks, and reported 600 to 850 ps of skew, all
of it behind gates (CTS-0927).

Routed trials
-------------

F and D, then H, I and J, were routed from their clock tree step through
the flow's ECO stage (4 threads), and the sign-off command's clocks check
was run on each (``signoff run --only clocks``, with slack and power too for
F and D). Port skew is the sign-off run's, in mode func; arrival and cell
count come from ``make clock-figures`` on each trial's views; the tree row
and ``power_mw`` from the sign-off power check and ``make
power-breakdown`` (F and D only). For H, I and J the tree row is estimated
from the clock group above, which read 1.19 (j0) to 1.23 (f13) times lower
than the routed row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline (f11, s19)
     - F
     - D
     - H
     - I
     - J
   * - Mean arrival (ns)
     - 2.781
     - 2.131
     - \-
     - 1.893
     - 1.724
     - 1.540
   * - Port skew, slow / typical / fast (ps)
     - 479 / 297 / 195
     - 460 / **298** / **199**
     - 464 / 289 / 186
     - 459 / 288 / 189
     - 474 / **298** / **201**
     - 441 / 285 / **199**
   * - Cells on a register's clock path
     - 23 to 32, median 28
     - 17 to 23, 21
     - 22 to 28, 26 (step)
     - 16 to 22, 20
     - 15 to 20, 19
     - 13 to 19, 17
   * - Spares beyond 150 um
     - 54
     - 47
     - 49
     - 50
     - 47
     - 49
   * - Clock tree row
     - 9.64 mW, 2,323 cells
     - 9.05 mW, 2,253
     - 9.30 mW, **2,331**
     - 9.1 to 9.4 mW (estimate)
     - **9.6 to 9.9 mW** (estimate)
     - 8.8 to 9.1 mW (estimate)
   * - ``power_mw``
     - 59.97
     - 59.35
     - 59.56
     - \-
     - \-
     - \-

Figures in bold miss the baseline's. The port skew is the time from the
mean arrival to the earliest port register, which hangs on an ungated leaf:
the gated registers (5,677 of the 6,646 in H) come later by the gates and
the trees behind them, which the builder leaves out of its balancing. That gap is
about the same in every tree, 441 to 485 ps at the slow corner, so the
typical and fast figures fall a few picoseconds either side of the
baseline's from one tree to the next, and none of the trials moved them
further.
H alone meets every figure, with 6 ps in hand at the fast corner, and went
into the flow (``9b32873``): ``CTS_BUF_DISTANCE`` = 300 and
``CTS_CLUSTER_DIAMETER`` = 175. D, the other tree that met the port skew,
has eight tree cells over the baseline's count.

Record build and sign-off (f14, s24, f15, s25)
----------------------------------------------

Build f14 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=6
ROUTE_CORES=6`` from an empty folder at ``9b32873``. Its placement equals
f13's, and its final DEF from line 3 on equals that of trial H (SHA-256
``613e0b3c281ba34f...``). Sign-off run s24 ended in SIGNOFF PASS with 30
checks passed (frozen, rebuilt, levels and record not applicable) and wrote
its 16 figures to ``runs/signoff.csv``. Of the own checks beside it only
``text-views-check`` failed: the scan chain view names the final DEF's
digest in its header, and nothing else in it changed. The view was written
again (``e8418fc``), and ``make layout-own-checks`` then passed on f14.

The folder of f14 was removed before its logs were read in full, so build
f15 ran the same command from an empty folder at ``e8418fc``, which differs
from ``9b32873`` only in that view. The layout took 3 minutes to its final DEF and
sign-off run s25 about 30. Its final DEF from line 3 on equals f14's
(``613e0b3c281ba34f...``), and s25 wrote the same 16 figures as s24:
SIGNOFF PASS, 30 checks passed, the lock compared in the run. ``make
signoff`` ended without error: every own check, the energy checks and the
clock figures with their negatives passed. The figures below are f15's and
s25's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline (f11, s19)
     - f13, s23
     - f15, s25
     - Source
   * - Mean ``clk`` arrival, slow corner, no derates
     - 2.781 ns
     - 2.792 ns
     - 1.893 ns
     - ``make clock-figures``
   * - Port skew in mode func, slow / typical / fast
     - 479 / 297 / 195 ps
     - 485 / 301 / 204 ps
     - 459 / 288 / 189 ps
     - s25, ``make clock-figures``
   * - Cells from the ``clk`` port to a register clock pin
     - 23 to 32 (median 28)
     - 31 to 40 (median 37)
     - 16 to 22 (median 20); gates and copies 17 or 18 below the port;
       1,756 inverters, 136 buffers and 310 gates and copies on the paths
     - ``make clock-figures``
   * - Spare flops over 150 um from an ungated leaf with a free slot
     - 54 of 122
     - 51 of 122
     - 50 of 122, 847.8 um at most
     - ``make clock-figures``
   * - Clock tree row of the power breakdown
     - 9.64 mW, 2,323 instances
     - 11.18 mW, 3,110 instances
     - 9.30 mW, 2,273 instances
     - ``make energy-check``, ``make clock-figures``
   * - ``power_mw`` (workload, typical corner)
     - 59.97 mW
     - 61.63 mW
     - 59.54 mW
     - s25
   * - Workload energy, sign-off figure / own estimate
     - 928,847 / 1,407,204 nJ
     - 954,545 / 1,432,900 nJ
     - 922,184 / 1,400,535 nJ
     - s25, ``make energy-check``
   * - Setup, func and bist, slow / typical / fast
     - +0.620 / +2.061 / +2.635 ns
     - +0.634 / +2.255 / +2.839 ns
     - +0.851 / +2.341 / +2.836 ns
     - s25
   * - Hold, func and bist, slow / typical / fast
     - +0.254 / +0.150 / +0.088 ns
     - +0.271 / +0.161 / +0.090 ns
     - +0.246 / +0.157 / +0.090 ns
     - s25
   * - Hold cells
     - 2.74% (2,061)
     - 3.45% (2,618)
     - 2.01% (1,483)
     - ``make hold-area``
   * - Cell area, standard cells
     - 847,136 um2
     - 862,985 um2
     - 839,804 um2
     - s25

The clock figures pass with the baseline's limits, which are the check's
default (``make clock-figures``, ``PASS``); the port skew at the fast corner
has 6 ps in hand. ``clock-figures-negative`` passed with every part and
every limit failing on its bad input. Of the targets of the clock
distribution of revision 1.4, the mean arrival (1.893 ns against 2.0 ns)
and the tree row (below the baseline's) are met; the port skew (459 ps
against 200 ps at the slow corner), the depth (22 cells against 14) and the
spares' reach (50 over 150 um against none) are not.

The census of f15 (``make census``) counts 2,280 clock tree cells of all
three clocks, 1,483 hold cells, 1,586 spare cells and 49,715 placed
instances, the 15 macros among them. The worst hold slack (+0.090 ns at the
fast corner) is on a path into an SRAM's ``A_DIN``.

CI (``.ci/run``) on a fresh clone of ``9b32873`` with an empty ``HOME``
passed 14 of 14 steps in about 15 minutes, and on a fresh clone of
``5556505`` (the records and the floorplan document added) in 11 minutes,
its eleven bench runs taking 54 s.

The change on the baseline's routed database was not needed, and no ECO
script was written for it. The change of release 1.2 and its scripts left
the tree when the 1.2 sources were folded into revision 1.3; they stand at
commit ``2928385`` (``eco/rev12/``), as the README says.
