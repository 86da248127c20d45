Revision 1.2 change (m1, m2, t1 to t5, s11, s12, f6, s13, s14)
===============================================================

Revision 1.2 is the first metal-only change on the layout of release 1.1.
It takes both stream ``ready`` outputs from four new flags in the intake and
sets the IDCODE version to 3. The change is ``eco/rev12/change.tcl`` on the
routed 1.1 database of build q5, whose final DEF equals that of release
build f5 byte for byte and whose start passes the digest of f5
(``make rev12-digest``: 15 macros, 50,935 cells, 205,874 fillers, five base
layers, TopVia1 and TopMetal1, the supply wiring and the pins and wiring of
all 50,390 signal nets as recorded; the last three parts were added after
review finding Y2).

m1 and m2: the change
---------------------

Build m1 ran the change by hand on q5, m2 ran it again through ``make
rev12-layout``. Both routed in about a minute at 8 threads. Every signal net
of 1.1 whose pins do not change was held while the router ran, so only the
nets of the table are routed again::

    [INFO FLW-0128] 62 connections and 4 chain links changed, 44 nets to route, 49911 nets held.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

A comparison of the DEF files of q5 and m2 finds every component and both
supply nets the same, and 44 nets new or changed, exactly those of the
table: 15 new nets, four chain links, and 25 nets of 1.1 that gain or lose a
pin. No hold miss and no antenna fault needed a mend, so no delay cell and
no buffer of the clusters is in use. The GDS comparison (``make
rev12-gds-layers``) finds the base layers equal shape for shape and lists
Metal1 to Metal5 and Via1 to Via4 as changed. Metal1 changes with the
landing of every new or removed Via1 on a cell pin.

The spares and ties taken:

.. list-table::
   :header-rows: 1

   * - Item
     - Taken
   * - Spare cells
     - 15 in clusters 054, 055, 072 and 073 (four flops, four NAND2, six
       NOR2, one inverter); the floorplan document lists them
   * - 1.1 gates rewired
     - ``_31167_``, ``_31168_``, ``_31195_``, ``remap18695``,
       ``remap18706``, and ``rebuffer17087``, whose input moves from
       ``ref_first`` to ``cur_skip_q`` so that it gives the complement the
       cur decode needs; no gate was left without use
   * - Tie cells
     - the high cell of IDCODE bit 28 (its gate ``_59838_`` leaves the low
       cell); the functional tie-high nets ``net6869``, ``net5444`` and
       ``net5373`` give ``RESET_B`` of the new flops
   * - Clock leaves
     - ``clknet_leaf_381_clk``, ``390``, ``370`` and ``385``, each from
       seven sinks to eight
   * - Scan enable
     - ``net10729``, ``net9945``, ``net9751`` (six loads to seven) and
       ``net10693`` (two to three)
   * - Chains
     - chains 2 and 3 grow from 416 to 418 flops; longest hop 121.3 um as
       before

t1 to t5: trying to keep Metal5 and Via4
----------------------------------------

The review (finding Y4) asked whether the change could leave Metal5 and Via4
alone, so that seven masks change instead of nine. Five tries ran the change
in scratch variants of the q5 build, each with no router or antenna
violation at the end, and ``compare_gds_layers.py`` against 1.1:

.. list-table::
   :header-rows: 1

   * - Try
     - Setting
     - Metal5 shapes removed / added
     - Via4 removed / added
   * - m2
     - the change as it stands
     - 8 / 48 (review's count)
     - 4 / 28
   * - t1
     - the 44 nets held to Metal2 to Metal4 (``set_net_routing``)
     - 11 / 0
     - 6 / 0
   * - t2
     - the wires of the 14 nets that only gain a pin kept, not rerouted
     - 6 / 47
     - 2 / 22
   * - t3
     - t1 and t2 together
     - 11 / 0
     - 6 / 0
   * - t4
     - t2, the nets without wire held below Metal5, and ``spare_072_flop``
       on a chain link without Metal5
     - 1 / 15
     - 0 / 9
   * - t5
     - t4 with every touched net held below Metal5 but the two clock
       leaves that have Metal5 in 1.1
     - 1 / 3
     - 0 / 1

In 1.1 three of the 44 nets have Metal5: the clock leaves
``clknet_leaf_381_clk`` and ``clknet_leaf_390_clk`` and the chain link after
``u_search.g_lane[5].g_other.u_lane.diff_q[1][7]``. Held below Metal5, they
are routed anew and lose their Metal5; kept, the router still adds Metal5 to
reach the new pin. Nine masks changed in every try, so the change keeps the
router's free choice of layers (m2). Keeping Metal5 would need the 1.1
wiring of those nets kept in part and extended by hand, which was not tried.

s11 and s12: sign-off of m1 before the patched bench
----------------------------------------------------

Run s11 took the logic checks alone on m1, against a patched copy of the
RTL written by hand with the same change as ``eco/rev12/rtl.patch`` and
synthesized as the reference::

    PASS  structure    7 of 7 items passed, 35 s
    PASS  equiv        6 of 6 items passed, 47 s
    PASS  rtl          7 of 7 items passed, 616 s
            note: not a full proof: 165 of 23953 compare points rest on 20000 random cycles

The four spare flops match the RTL's ``cur_head_q``, ``cur_skip_q``,
``ref_head_q`` and ``ref_skip_q`` although their names differ. Run s12 took
every layout, timing, deck and logic check but the function group, on the
same layout (the DEF that its frozen check read equals m2's in every
component and net)::

    PASS  frozen       6 of 6 items passed, 603 s
    PASS  slack        84 of 84 items passed, 353 s
    PASS  electrical   37 of 37 items passed, 334 s
    PASS  lvs          11 of 11 items passed, 2233 s
    PASS  drc          3 of 3 items passed, 2489 s
    figures: ... setup_slack_ns=0.52931 hold_slack_ns=0.084391
    cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=44

Its power and IR checks failed because the hand-written copy still had the
1.1 bench, whose workload run expects a field to start one cycle earlier
(``field 0 started 7 clk edges after the third ring update, planned 6``);
the patched bench moves its sources by that cycle. Its goals failed only on
the bench figures, which the run left out.

Timing before and after
-----------------------

The worst setup paths of mode func at the slow corner, from the sign-off
reports of release run s10 and of s12:

.. list-table::
   :header-rows: 1

   * - Path
     - 1.1 (s10)
     - 1.2 (s12)
   * - ``ref_valid`` to ``cur_ready``
     - +0.437 ns, the worst of 1.1
     - no such path
   * - ``cur_first`` to ``ref_ready``
     - +0.447 ns
     - no such path
   * - ``u_fit.row_y[0]`` to ``u_fit.predict_y[28]``
     - +0.529 ns
     - +0.529 ns, now the worst
   * - ``u_cur_strip.din_q[60]`` to ``scan_out[0]``
     - +0.562 ns
     - +0.562 ns
   * - Setup, func and bist, slow / typical / fast
     - +0.437 / +0.835 / +1.062 ns
     - +0.529 / +1.874 / +2.557 ns
   * - Hold, every mode, slow / typical / fast
     - +0.292 / +0.161 / +0.084 ns
     - +0.292 / +0.161 / +0.084 ns

A timing session on s12's own parasitics (mode func) gave the paths of the
change itself. At the slow corner the worst path to a ``ready`` output has
+1.69 ns (``ref_ready``) and +2.10 ns (``cur_ready``) against the 3.3 ns
budget, and every path into a new flop has at least +3.15 ns. At the fast
corner the new flops' hold slack is at least +0.16 ns on ``D`` and +0.19 ns
on ``SCD``, and the chain inputs after them +0.21 ns. The own check
``rev12-ready-paths`` finds no path from any of the 298 inputs to either
``ready`` on m2, and on the 1.1 netlist it reports a path of 0.719 ns from
``ref_first`` to ``cur_ready``.

CI
--

``.ci/run`` from a fresh clone of commit ``1591f69`` with an empty ``HOME``
passed 11 of 11 steps in 591 s, beside ``make views`` and a bench run of
another check. The lock check ran on the frozen 1.1 sources, and bench,
coverage and mutants on the patched copy::

    PASS  bench        13 of 13 items passed, 39 s
    PASS  coverage     3 of 3 items passed, 52 s
    PASS  mutants      2 of 2 items passed, 312 s
    ci: 11 passed, 0 failed

f6, s13 and s14: the release
----------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
``2928385``, with ``build`` on an empty folder, took 6,945 s on 15 cores,
beside a CI run. It rebuilt the 1.1 database (build f6, whose 1.1 final DEF
equals f5's byte for byte), checked its start against the f5 digest, ran the
change (its final DEF equals m2's byte for byte), and ran both sign-off
configurations side by side with both sets of own checks beside them::

    write_base_digest: PASS, placement, routing of 50390 signal nets and 2 supply nets, 5 base layers and 4 reused metal layers as in the digest
    SIGNOFF PASS motion_estimator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS motion_estimator_rev12: 31 passed; not applicable: rebuilt, levels, record
    own checks: 1.1 exit 0, 1.2 exit 0

Run s13 signs off the 1.1 layout of f6 with the figures of s10 (setup +0.437
ns, hold +0.084 ns, power 108.7 mW), and run s14 the 1.2 layout with those
of s12 (setup +0.529 ns, hold +0.084 ns) and 108.7 mW. Its routing check took 6,116 s and LVS 3,158 s, with both
runs side by side. The frozen check and the goals::

    PASS  frozen       6 of 6 items passed, 798 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 106 s
    figures: ... setup_slack_ns=0.52931 hold_slack_ns=0.084391 ...

The goals' figures in ``report.json`` are 0 cells added, removed, moved and
resized, and 44 nets rerouted against the ceiling of 44.

The own checks of the change on f6:

.. list-table::
   :header-rows: 1

   * - Check
     - f6
   * - ``rev12-gds-layers``
     - base layers equal; Metal1 +27/-12, Via1 +27/-12, Metal2 +355/-264,
       Via2 +139/-105, Metal3 +348/-223, Via3 +37/-11, Metal4 +103/-27,
       Via4 +28/-4, Metal5 +48/-8 shapes; TopVia1 and TopMetal1 equal
   * - ``rev12-supply``
     - VDD and VSS wiring equal on nine layers
   * - ``rev12-ready-paths``
     - no path from any of 298 inputs to either ``ready``
   * - ``rev12-rerouted``
     - 44 nets, exactly those that the tables imply
   * - ``rev12-idcode``
     - 0x34D45001, each tie within 11.9 um of its gate
   * - ``rev12-spares``
     - farthest cell 319.7 um from a free flop, 187.7 um from a free NOR2,
       under 147 um for the other kinds (bar 356 um)
   * - ``scan-checks``
     - chains 2 and 3 of 418 flops, the others 415 or 416; longest hop
       121.3 um
   * - ``scan-shift``, ``scan-capture``
     - 27,143 shifts and 265 patterns, 0 errors
   * - ``ir-bist``
     - VDD 1.26%, VSS 1.20%
   * - ``input-faults``
     - 875 data-pin and 12 handshake faults undetectable, as in 1.1

Not checked
-----------

The kit's extra DRC rules were started on the 1.2 layout of m2 (the same
DEF as f6) and stopped after about 50 minutes, unfinished, when the two
sign-off runs needed the memory. They passed on the 1.1 layout in run d2.
