Power fixes of revision 1.3 (v1 to v5)
======================================

The three fixes of revision 1.3 (specification, section Power recovery) were
each measured on a routed database with the sign-off power and slack checks
(``signoff run --only slack,power``, each with its own ``--out``), against
the baseline's sign-off run s15. Every build ran ``make eco`` from a clean
clone of its commit, with ``build`` on an empty folder and five threads, three
builds side by side. The energy figures are the sign-off figure
``workload_energy_nj`` and the own estimate of ``make energy-check``, which
prices each SRAM access at the Liberty's energy for its state.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - ``power_mw``
     - Sign-off (nJ)
     - Of s15
     - Own estimate (nJ)
     - Of s15's
     - Setup / hold (ns)
     - Hold cells
   * - s15
     - ``3dcaed6``
     - baseline (build f7)
     - 107.899
     - 1,671,310.6
     - 100%
     - 1,967,098.1
     - 100%
     - +0.365 / +0.075
     - 3.68%
   * - v1
     - none
     - trial of the three fixes as first written (uncommitted), with one
       instance of each gate
     - 61.549
     - 953,366.5
     - 57.0%
     - 1,431,632.0
     - 72.8%
     - -0.345 / +0.089
     - 4.67%
   * - v2
     - ``e0c7cc0``
     - fix 1, idle-unit gates, with the gate copies of the flow
     - 95.634
     - 1,481,327.0
     - 88.6%
     - 1,777,080.6
     - 90.3%
     - +0.515 / +0.097
     - 3.58%
   * - v3
     - ``3086c18``
     - fix 2, reference bank selection, on v2
     - 66.267
     - 1,026,446.9
     - 61.4%
     - 1,504,452.2
     - 76.5%
     - +0.637 / +0.082
     - 2.97%
   * - v4
     - ``ee4bafb``
     - fix 3, gates of the enable registers, strip stages and lanes, on v3
     - 61.354
     - 950,345.7
     - 56.9%
     - 1,428,699.3
     - 72.6%
     - +0.683 / +0.084
     - 2.63%
   * - v5
     - none
     - trial on v4: repair with power recovery after the tree's repair
       (uncommitted)
     - 61.374
     - 950,650.6
     - 56.9%
     - 1,429,004.7
     - 72.6%
     - +0.691 / +0.086
     - 2.64%

The goals are 1,420,614 nJ on the sign-off figure and 1,672,034 nJ on the
own estimate. Fix 1 alone misses both; fixes 1 and 2 meet both.

Gains
-----

.. list-table::
   :header-rows: 1

   * - Fix
     - Against
     - Sign-off figure
     - Own estimate
   * - 1, gates of the idle units and the intake's streams
     - s15
     - -189,984 nJ (-12.27 mW)
     - -190,018 nJ
   * - 2, reference bank selection
     - v2
     - -454,880 nJ (-29.37 mW)
     - -272,628 nJ (-17.60 mW)
   * - 3, gates of the working units' register groups
     - v3
     - -76,101 nJ (-4.91 mW)
     - -75,753 nJ (-4.89 mW)

Fix 1 took ``u_fit`` from 7.30 to 0.18 mW, ``u_intake`` from 1.23 to 0.32,
``u_out``, ``u_hist`` and ``u_mbist`` to almost nothing, and the clock tree
from 13.63 to 10.84 mW. Fix 2 took the reference reads from 10,183,920 to
6,752,918 (the simulation's count was 6,752,920). The sign-off figure of the
reference SRAMs fell from 598,030 to 179,081 nJ and the own estimate from
707,169 to 470,784 nJ, so the sign-off figure credits the fix with 1.8 times
what the Liberty's access energy gives, as the power document (section SRAM
energy in the sign-off figure) expected. The wrappers' capture registers
load less often too, which shows as 1 mW less sequential power. Fix 3 took
``u_search`` from 15.52 to 10.86 mW (with its share of the unnamed logic),
``u_ref_strip`` from 11.46 to 10.59, ``u_cur_strip`` from 2.20 to 1.88 and
``u_intake`` from 0.32 to 0.22.
The reference strip gains little, because its lane and window registers
load in every cycle of a round. The tree's 150 further gate copies cost
about 1 mW of clock power: the clock tree row rose from 9.81 to 10.80 mW
against v3.

Power recovery in repair (v5)
-----------------------------

The fourth step of the plan names repair with power recovery on paths with
room. v5 added one line to the flow's clock tree stage, after its setup and
hold repair on the placement: ``repair_timing -recover_power 100
-setup_margin 0.3``, with the scan flops held as in that repair. It was
built from a clean clone of ``29eae9e`` with four threads and measured with
``signoff run --only slack,power``. The pass changed no cell: each of its
steps was taken back (sizing, buffering and rebuilding logic, from a worst
slack of +0.552 ns at the placement), and the stage's setup repair had
already sized 2,168 cells down and 2,148 up for slack and area together, as
in v4. The later stages then differed a little (29 more components, 1,902
hold cells against 1,888), and v5 drew 0.02 mW more than v4. Power recovery
was not taken into the flow.

Clock tree levels
-----------------

The tree of ``clk`` in release 1.3 (build f9, clock tree step) has 2,337
buffers and inverters for 6,673 sinks, 1,396 of them leaf buffers, a path
depth of 31 to 38 in the tree builder's report and 215,347 um of wire. The
cell count from the timing graph of a rebuild of f9 (``make
clock-figures``, added in revision 1.4) gives the same 31 to 38 cells from
the port to a register's clock pin, median 36. Of the 2,695 cells on those
paths, 2,237 are inverters of 40 to 120 ps each at the slow corner, 134
buffers and 324 clock gates and copies, so the count fits the mean arrival
of 2.585 ns. The depth comes from the repeaters that span the 3.2 mm die at
the tree builder's buffer distance of 151.2 um, which it reports as the
least that does not deepen the tree (CTS-0916) and cannot keep everywhere
(CTS-0945). Fewer levels would need longer spans between repeaters; the
gates do not set the depth. No tree with other settings was built for 1.3,
since both goals were met; the tree's 10.80 mW (v4) stays the third largest
row.

Clock tree of v1
----------------

v1 built the three fixes with the flow of the baseline. The tree leaves the
time behind gates out of its balancing (the floorplan document, section
Clock tree), and the fit's gate alone drives 1,492 registers spread over
1.3 by 1.4 mm, so the tree below it ran 2 ns deeper than the rest:

.. code-block:: text

   [INFO CTS-0901]  Latency 2123.2 - 3957.2 ps, skew 1834.0 ps, ...
   [WARNING CTS-0927] clk reaches a clock gate or divider 1844.7 ps before its last register.
   fail output_setup/func/slow_1p08V_125C: -0.3451 ns (at least 0), u_fit.sum_x[1]$_DFFE_PP_/Q to scan_out[14]

The clock tree step was run again on v1's placement with other settings:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setting
     - Gate copies
     - Latency, slow corner (ns)
     - Skew (ns)
   * - A
     - the flow's, time behind gates left out
     - 0
     - 2.118 to 3.995
     - 1.876
   * - B
     - time behind gates balanced
     - 0
     - 3.276 to 3.582
     - 0.306
   * - C, D
     - A and B with the tree builder's gate cloning
     - 0
     - as A and B
     - as A and B
   * - E
     - A, copies on a 250 um grid
     - 222
     - 2.070 to 2.733
     - 0.663
   * - F
     - A, copies on a 150 um grid
     - 391
     - not kept
     - 0.574
   * - G
     - E, with each gate kept on a square of its registers
     - 205
     - not kept
     - 0.689

B lifts the whole tree by over 1 ns, which in scan asks for that much more
hold delay on every input, the reason that the flow does not balance behind
gates. The tree builder made no copies in C and D, since synthesis marks the
gates as not to be touched. G went into the flow (``e0c7cc0``): the first
version of E could leave a gate that drove nothing, where none of its
registers lay in its own square. F gains 0.09 ns of skew for 170 more gate
cells, whose clock pins toggle every cycle, and was not taken. In v4 the
tree has 235 copies of 65 of its 89 gates, a latency of 2.085 to 2.725 ns and 0.640 ns
of skew at the clock tree step.

Mutants
-------

``signoff run --only bench,mutants`` on ``ee4bafb`` passed both items: 27 of
30 mutants caught in the whole design and 17 of 20 in the control logic.
One mutant was set aside by rule (a clock gate's test enable inverted, which
acts in scan mode only). The survivors, none of them in logic that
revision 1.3 added:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Test that would catch it
   * - 9
     - a constant bit of the left-edge mask of ``u_ref_strip``
       (``group_column < -p``)
     - a case whose leftmost columns differ from their edge sample, with
       candidates reaching past the left edge
   * - 28, 29
     - bit 0 of the global model's y rounding, and bit 6 of its row
       accumulator
     - a case with a vertical zoom or shear model, so that the global
       candidate's y depends on those bits
   * - 91
     - a vector bank's read flag held high
     - a read of the vector store's capture register in a cycle without a
       read, which no port shows in function; only a register comparison
       would catch it
   * - 102
     - ``model_valid`` set in ``SEND`` before the model is sent
     - a field whose model is held by ``mdl_ready`` low while the next
       field's first block would already use it
   * - 108
     - the solver's sign flip enabled outside ``COLLECT``
     - a case whose fit has a negative determinant in an intermediate step

The bench is locked for revision 1.3, so these tests are not added.
Revision 1.4 worked each survivor through the RTL (runs/k1): only the row
accumulator's bit (29) shows at a port, and it now has a test. The other
five change nothing at any port in function, so the tests proposed above
for them could not fail. The
power-only mutants of the new logic, an enable stuck high, change no port;
the sign-off power check would show each of them, and the port comparison
does not.

Not checked in these runs
-------------------------

The five builds ran only the slack and power checks of sign-off. v4 also
ran the size, structure, equivalence and crossing checks, which passed with
the gate copies. The whole sign-off and the own checks ran on the release
build (runs f9, s16).
