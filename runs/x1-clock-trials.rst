Trial trees of the clock distribution plan (w1 to w4, x0a, x0b, x1)
====================================================================

The change plan of revision 1.4 (floorplan document, section Clock tree)
was first written from a model alone: a spine to taps, one level of small
buffers below each tap, and the tree builder below that. Its review built
trial trees on the placement of the baseline (build f10) to see what the
tree builder makes of it, and the fixed plan was then priced on a trial of
its own. Every trial ran on a copy of ``3_place.odb`` of f10 with 4
threads, and was timed with placement parasitics at the slow corner. None
was routed, and the released flow was not changed.

First plan (w1 to w4)
---------------------

w1 placed the twelve spine buffers and 24 taps of the first plan, hung every
other sink of ``clk`` on its nearest tap, and ran the tree builder over the
tap nets and the 327 gated nets with the plan's settings (clusters of seven,
a buffer distance of 500 um, a skew bound of 0.3 ns). The builder did not
build one level of small buffers below each tap: it built 1,649 cells, 511
of them ``sg13g2_buf_16`` and 1,107 ``sg13g2_buf_8``, 0 to 3 levels below a
tap, with port and other registers mixed in 41 leaves, and it hung 9 to 10
leaves straight on five taps. The later trials changed one setting each.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against w1
     - Tree of ``clk``, plan's energy model (mW)
     - Port registers against the mean, before padding (ps)
   * - w1
     - none
     - 17.26
     - -547 / +244
   * - w2
     - slew bound of 150 ps
     - 15.98
     - late side +441
   * - w3
     - slew bound and ``sg13g2_buf_2`` at the leaves (2,265 cells)
     - 11.02
     - late side +329
   * - w4
     - inverters allowed
     - 14.61
     - late side +167

The same model gives the baseline's tree 10.34 mW against the 9.6 mW
measured for ``clk`` in its sign-off run, so every variant stayed above the
baseline, the target of 1.4, and the late side stayed over the 200 ps
target. This decided that the plan must place the level below each tap and
the ungated leaves itself, and leave the tree builder only the trees behind
the gate copies (review K6 to K8).

Fixed plan (x0a, x0b, x1)
-------------------------

In x1 the derivation writes every cell of the spine, taps, tap levels and
ungated leaves with its place and net, the trial places them, and the tree
builder runs on the output nets of the 327 gates and copies alone, with
``sg13g2_buf_2`` and ``_4``, leaves of ``sg13g2_buf_2`` in clusters of seven
within 120 um, a slew bound of 150 ps and a skew bound of zero. The
derivation then writes the alignment of the port registers and the spare
leaves from the trial's arrivals, and a second session places them. Two
earlier attempts decided how late port registers are moved:

.. list-table::
   :header-rows: 1

   * - Trial
     - Alignment
     - Late side (ps)
     - Tree row (mW)
   * - x0a
     - tap levels upsized to even the taps, each late leaf hung on its copy
     - +347
     - 9.95
   * - x0b
     - each late leaf hung on its copy, taps sized
     - +453 (predicted)
     - not priced
   * - x1
     - late leaves of one copy on one buffer of their own, taps sized
     - +68
     - 9.60

A gate copy is an ``sg13g2_slgcp_1``, the slowest stage of the tree, and
every leaf hung on it alone slowed all its registers, which is why x1 groups
them. In runs of the tree builder alone on the same copies, a cluster
diameter of 120 um gave 1,770 cells against 1,827 without a diameter and
2,441 at 60 um.

Figures of x1
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline (f10, s18)
     - x1, aligned
     - Target
   * - Mean ``clk`` arrival at the registers
     - 2.748 ns (sign-off), 2.781 ns (views)
     - 1.847 ns
     - at most 2.0 ns
   * - Port-register skew, slow corner
     - 479 ps
     - -113 / +68 ps
     - at most 200 ps
   * - Cells from the port to a register clock pin
     - 23 to 32
     - 7 to 11
     - at most 14
   * - Spare flops beyond 150 um of an ungated leaf with room
     - 54 of 122
     - 0, 148 um at most
     - none
   * - Clock tree row
     - 9.64 mW
     - 9.60 mW
     - at most the baseline's

The tree builder built 1,770 cells behind the copies (1,430
``sg13g2_buf_2``, 340 ``sg13g2_buf_4``), no net of ``clk`` drives more than
eight loads, and the energy model reads the baseline's tree of ``clk`` 2.3%
high (9.80 against 9.57 mW). ``make clock-plan-trial`` runs x1 from the
committed scripts (``scripts/clock_trial/``) and the derivation; on build
f11, whose layout equals f10's, it gave the tables of x1 figure for figure.

Not checked
-----------

No trial was routed or extracted, and the sign-off power check was not run
on any of them: the tree rows are the derivation's energy model on the
trial's cells. The spine was timed by the derivation, not by the trials,
which estimate it without its wide rule. Sign-off's electrical and clock
checks were not run on a trial. The power margin of x1 is 0.04 mW on a
model that reads 2.3% high, so the routed tree of 1.4 must be measured by
the sign-off power check before the plan's power is taken as met.
