Baseline of revision 1.3 (f7, s15) and its power breakdown
==========================================================

Revision 1.3 starts from the sources of release 1.2 folded into ``rtl/``,
``tb/`` and ``design.json``, with the IDCODE at version 4 (0x44D45001) in
the TAP and the bench together. The flow is the released one, so the
baseline is a new build of every layer with the floorplan, grid, clock tree,
repair, edge rows, spare grid, tie pairs and decap of 1.1. It measures what
the function of 1.2 draws when laid out afresh.

Build and sign-off
------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``3dcaed6`` with ``build`` on an empty folder (build f7). It took 1 h 49 min
on 15 cores, beside the kit's extra DRC rules on release 1.2 (run d3) and
CI, with a peak of 7.8 GB for one process. The flow itself took about
14 minutes from synthesis to the GDS of the ECO stage. Of the sign-off run
(s15), the router's checker took 97 minutes, the longest of its checks.

.. code-block:: text

   PASS  bench        13 of 13 items passed, 58 s
           note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      16 of 16 items passed, 1116 s
   PASS  power        5 of 5 items passed, 1413 s
   PASS  mutants      2 of 2 items passed, 1662 s
   PASS  lvs          11 of 11 items passed, 2425 s
   PASS  drc          3 of 3 items passed, 2721 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  routing      6 of 6 items passed, 5794 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 121 s
   SIGNOFF PASS motion_estimator: 30 passed; not applicable: frozen, rebuilt, levels, record

The fault ``flags_kept_in_reset``, moved from the configuration of 1.2 to
the folded sources, was caught by the handshake run (``BENCH FAIL``, 2
errors). gatesim read 0x44D45001 through the TAP on both netlists.

The own checks ran beside sign-off and stopped at ``text-views-check``: the
committed text views were still those of release 1.2 (its chains and the
IDCODE 0x34D45001). The views that make wrote from f7 were committed
(``7adf163``), the clone was brought to that commit, whose change is
``doc/views`` alone, and ``make checks`` ran again on the same build. All of
them passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (f6, s14)
     - Baseline (f7, s15)
   * - Setup, func and bist, slow / typical / fast (ns)
     - +0.529 / +1.874 / +2.557
     - +0.365 / +1.940 / +2.643
   * - Setup, shift and capture, slow / typical / fast (ns)
     - +3.721 / +4.095 / +4.306
     - +3.568 / +3.992 / +4.235
   * - Hold, every mode, slow / typical / fast (ns)
     - +0.292 / +0.161 / +0.084
     - +0.291 / +0.155 / +0.075
   * - Port skew of ``clk``, slow corner
     - 186 ps
     - 165 ps
   * - Placed cells, cell area, utilization
     - 50,950, 0.848 mm2, 53.7%
     - 51,394, 0.852 mm2, 53.8%
   * - Synthesized cells
     - 37,154
     - 37,204
   * - Hold cells (``make hold-area``)
     - 2,284, 3.38%
     - 2,608, 3.68%
   * - Scan chains, longest hop
     - 415 to 418, 121.3 um
     - 416 or 417, 183.1 um
   * - Spare reach, largest distance to a cluster
     - 144.3 um (on 1.1)
     - 144.4 um
   * - IR, workload / 1.25 times BIST power
     - 0.33 / 1.26% (VDD)
     - 0.34 / 1.28% (VDD)
   * - Decap
     - 158,136 cells, 5.38 nF
     - 157,416 cells, 5.36 nF
   * - Undetectable input faults, data / handshakes
     - 875 / 12
     - 859 / 12
   * - ``power_mw``
     - 108.69
     - 107.90
   * - ``workload_energy_nj``
     - 1,683,582
     - 1,671,311

The worst setup path of the function mode is now
``u_ref_strip.left_q[1][1]`` to ``scan_out[2]`` (+0.365 ns), a chain end
whose port takes the tester's budget. The longest scan hop grew from 121 to
183 um with the new placement, within the 200 um limit. The other own checks
(four-state on the RTL and the final netlist, scan shift with 27,159 shifts
and capture with 265 patterns and no error, gds-inside with 37 layers, the
spare check with its 150 um reach, the IDCODE tie pairs at 0x44D45001, the
frame against release 1.0 with 198 edge rails cut back, the views, and
every negative copy) passed as in 1.2.

Power
-----

The workload run is named in the configuration by its arguments
(``+test=workload +case=r1 +ring``), over the whole run. The power check ran
it on the final netlist for 1,858,595 ``clk`` cycles, as in s14 to the
cycle. Its items in s15:

.. code-block:: text

   annotated     100 % (at least 95), of 175381 pins
   total         107.9 mW on the run +test=workload +case=r1 +ring, mode func, corner typ_1p20V_25C
   period/clk    the workload +test=workload +case=r1 +ring runs clk at 8.334 ns, and the mode func signs it off at 8.333 ns
   note: activity comes from a run without cell delays, so glitch power is left out

``power_mw`` is 107.90 mW, 0.73% below s14 and inside the 2% that
the plan allows for a new layout. The breakdown of both runs by unit
(``make power-breakdown``) puts the difference in the clock tree, 0.97 mW
less switching on its nets, with 0.15 mW more in the hold cells. No unit's
registers or logic moved by more than 0.06 mW.

.. list-table::
   :header-rows: 1

   * - Kind (mW)
     - s14
     - s15
   * - internal / switching / leakage
     - 84.51 / 24.04 / 0.14
     - 84.38 / 23.38 / 0.14
   * - macro / sequential / clock / combinational
     - 42.08 / 40.66 / 14.60 / 11.36
     - 42.08 / 40.72 / 13.63 / 11.47

The largest rows of s15, with the unnamed logic given to the units that it
feeds, are the reference strip SRAMs (38.61 mW), u_search (15.57), the
clock tree (13.63), u_ref_strip (11.44), u_fit (7.30), the repair buffers
(3.96) and the current strip SRAMs (3.47). The whole tables, the SRAM
access counts and the ranking of the causes are in the power document,
section Function power.

Two things in the data were not expected. The fit's 1,512 registers draw
7.29 mW while their outputs toggle 0.0003 times a cycle, because no register
outside the SRAM wrappers has a clock gate. And the SRAM energy in the
sign-off figure is lower than the Liberty's: the power check weights each
macro's clock energy by the product of its enable duties, while the macro
clocks are gated, so a reference access is charged 58.3 pJ and a current
access 15.5 pJ against about 69 pJ in the Liberty. At the Liberty's values
the accesses come to 947,514 nJ, against 651,726 nJ in the sign-off figure
(own estimate). The sign-off figure stays the measure of the goal. The
estimate is recorded beside it because a change in a bank's enable duty
moves the sign-off figure by more than it moves the energy.

The breakdown script is held to damaged copies of a run by
``make power-breakdown-negative``, each of which fails with its own
message. It was not run on a placed database.
