Baseline of revision 1.4 (f10, s17, s18, f11, s19)
===================================================

The baseline of revision 1.4 is the function of release 1.3 with the IDCODE
at version 5 (0x54D45001), the survivor tests of runs/k1 in the bench, and
the released flow of 1.3 unchanged. It is the layout against which the clock
distribution of 1.4 will be judged.

Builds and sign-off
-------------------

Build f10 was made from commit ``3139594`` (the IDCODE change alone) with
``make signoff`` and 8 threads, and its sign-off run s18 passed every check
but ``record``, which held ``power_mw`` 59.966 against the 61.354 of release
1.3 in ``runs/signoff.csv``. The own checks passed but for the text views,
whose IDCODE line and observe counts had changed; they were committed from
f10 (``92e5e27``). The clock figures, the change plan's derivation and its
review were worked on f10.

Build f11 is the record build. ``make signoff SIGNOFF_FLAGS=--record`` ran
from a clean clone of commit ``8b1acdd`` (the survivor tests landed) with
``build`` on an empty folder, on 15 cores, with CI running beside it. It
took 46 minutes, of which the sign-off run's routing check took 35. Its
final DEF equals that of f10 line for line, without the header (SHA-256
``d6ee8766...`` of both), so the bench change moved no cell.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 82 s
           note: the runs took 75 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 271 s
   PASS  rtl          7 of 7 items passed, 969 s
           note: not a full proof: 165 of 24040 compare points rest on 20000 random cycles (u_fit.start_x[10], ...)
   PASS  mutants      2 of 2 items passed, 1102 s
   PASS  power        5 of 5 items passed, 1141 s
   PASS  drc          3 of 3 items passed, 1510 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  routing      6 of 6 items passed, 2110 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 101 s
   SIGNOFF PASS motion_estimator: 30 passed; not applicable: frozen, rebuilt, levels, record

The own checks (``layout-own-checks``) passed, the port comparison against
the RTL of release 1.3 and the text views among them, and then
``energy-check``, ``clock-figures`` and their negatives:

.. code-block:: text

   port_compare: the baseline's IDCODE value set to the working one: 32'h54D4_5001;
   PORT COMPARE PASS (9 runs)
   power_breakdown: PASS, own energy estimate 1,407,204.4 nJ: the sign-off figure 928,847.3 nJ
     less its SRAM energy 232,772.1 nJ plus the SRAM accesses at the Liberty's energy 711,129.1 nJ,
     within its bound of 1,672,034 nJ
   clock_figures: PASS

Release 1.3 rebuilt (s17)
-------------------------

The breakdown of release 1.3 was not kept with run s16, so commit
``29eae9e`` was built again (``make views``, 4 threads) and the power check
alone was run on it (s17, ``signoff run --only power``). Its ``power_mw``
(61.354), its energy (950,345.7 nJ) and its own estimate (1,428,699.3 nJ)
equal those of s16, and its views give the mean ``clk`` arrival of the
records (2.585 ns), so the rebuild is the layout of f9. Its breakdown is the
baseline of the power document's tables of 1.4
(``doc/generated/power_breakdown_s17.json``). The clock figures of 1.3
(K14) come from the same rebuild.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (f9, s16; rebuild and s17)
     - Baseline of 1.4 (f11, s19)
   * - ``workload_energy_nj``
     - 950,345.7
     - 928,847.3
   * - Own estimate (nJ)
     - 1,428,699.3
     - 1,407,204.4
   * - ``power_mw``
     - 61.354
     - 59.966
   * - Clock tree row of the breakdown (mW)
     - 10.80 (2,735 cells)
     - 9.64 (2,323 cells)
   * - Mean ``clk`` arrival at the registers, slow, no derates
     - 2.585 ns
     - 2.781 ns (2.748 ns in the sign-off run)
   * - Port-register skew of ``clk``, slow / typical / fast
     - 453 / 293 / 195 ps
     - 479 / 297 / 195 ps (limit 500)
   * - Cells from the ``clk`` port to a register clock pin
     - 31 to 38 (median 36)
     - 23 to 32 (median 28)
   * - Spare flops more than 150 um from an ungated leaf with a free slot
     - 47 of 122, 963.5 um at most
     - 54 of 122, 947.6 um at most
   * - Setup, func and bist, slow / typical / fast
     - +0.683 / +1.966 / +2.592 ns
     - +0.620 / +2.061 / +2.635 ns
   * - Setup, shift and capture, slow / typical / fast
     - +3.411 / +3.900 / +4.169 ns
     - +3.774 / +4.125 / +4.323 ns
   * - Hold, func and bist, slow / typical / fast
     - +0.227 / +0.147 / +0.084 ns
     - +0.254 / +0.150 / +0.088 ns
   * - Hold, shift and capture, slow / typical / fast
     - +0.296 / +0.159 / +0.084 ns
     - +0.298 / +0.173 / +0.089 ns
   * - Hold cells
     - 2.63% (1,888)
     - 2.74% (2,061)
   * - Placed cells (spares included) and cell area
     - 50,451, 852,951 um2
     - 50,313, 847,136 um2
   * - Utilization
     - 53.8%
     - 53.7%
   * - Longest scan hop
     - 162.1 um
     - 143.8 um
   * - Static IR drop at 1.25 times BIST power, VDD / VSS
     - 1.14% / 0.87%
     - 1.09% / 0.80%
   * - Decap
     - 157,600 cells, 5.36 nF
     - 158,075 cells, 5.38 nF
   * - Mutants caught, whole / control
     - 27 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - Coverage, lines / branches
     - 99.0% / 96.8%
     - 99.0% / 96.8%

Block cycles (451), fit cycles (10,765) and BIST cycles (5,253) are as in
1.3. The one changed tie connection of the IDCODE moved the placement, and
the tree builder built a different tree of ``clk``: 412 fewer cells and
1.16 mW less, but 0.2 ns later on average and 26 ps more port skew, because
its trunk holds more small inverters and buffers. The slow-corner figures
of the clock come from ``make clock-figures`` (views' SPEF, no derates)
beside the sign-off run's own.

Not run
-------

The kit's extra DRC rules were not run on f11; they run on the release of
1.4. Gate-level simulation ran inside the sign-off run (``gatesim``) only.
