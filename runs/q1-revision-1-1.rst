Revision 1.1 builds (q1 to q5, s9, f5, s10, d2)
===============================================

Revision 1.1 rebuilds the base layers of release 1.0 with the rows cut back
at the west and east die edges, 122 spare clusters, the IDCODE tie pairs and
decap cells in the fill. Five builds took it to the layout of the release.
Each was built from synthesis at 8 threads in a scratch folder. Build q1 was
placed twice, the first time with the open tie cells left movable.

q1: spares in, pins and clock leaves out of step
------------------------------------------------

The first placement put the 122 clusters (1,586 cells, 22,800 um2) on the
grid of the floorplan document, every placed cell within 144.4 um of a
cluster centre. It left the open cell of each IDCODE pair movable beside its
partner, and detailed placement moved 28 of the 31 up to 20.6 um away. The
pairs went into a FIRM bank for the second placement, which was routed and
went through the ECO (382 nets touched). Sign-off's timing, electrical,
clock and placement checks on it passed::

    PASS  placement    3 of 3 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        84 of 84 items passed
    PASS  clocks       44 of 44 items passed
    figures: cell_area_um2=8.5002e+05 setup_slack_ns=0.37233 hold_slack_ns=0.087738

The review of the change (W1 to W9 in the design review) found two faults
in q1 that no check had seen. The pin placer had placed 175 of the 523
signal pins elsewhere than in release 1.0, because the clusters change the
placement (``cur_data[0]`` moved from y = 397.74 to 351.54 um). And 785 of
the 885 clock leaves drove eight sinks, the fanout limit, so most spare flops
had no leaf within reach.

q2: pins from the 1.0 table, leaves of seven
--------------------------------------------

The pin script now places every signal pin from a table written from the
1.0 final DEF, and the tree builder clusters at most seven sinks. The frame
comparison of q2's routed DEF with release 1.0 found die, tracks, macros,
pins and supply wiring the same, and the rails one site shorter at the edges
only. Every spare flop had a leaf of ``clk`` with room within 79 um. The
same four sign-off checks passed again (setup +0.444 ns, hold +0.087 ns,
cell area 843,910 um2).

The new IDCODE check failed: five ties stood more than 100 um from the gate
that they feed, the farthest 170 um, because the bank was centred on the
connected ties' global places. The bank was moved to the centre of the gates.

q3: decap in the fill, and the bank still too far
-------------------------------------------------

q3 was the first build with decap cells in the final fill (157,659 cells,
none taken out next to routed Metal1). Its whole sign-off run s9 passed every
check that ended, 27 in all (the routing check was stopped after about 55
minutes, once q4 had replaced q3, and the run wrote no report). LVS took 2,151 s
and the main DRC rules 2,397 s with the decap cells, against 2,731 s and
2,664 s in run s8 of release 1.0. The own checks ran on it too. The IDCODE
check failed again, with the bank at the gates' centre::

    largest distance from a connected tie to its load 181.4 um (bit 13, _59786_), bar 150 um
    error: bit 13: tie 181.4 um from _59786_ A2, over 150 um
    error: bit 14: tie 174.7 um from _59790_ A1, over 150 um

The 31 gates span 185 um of the TAP, so no single bank serves them all. Each
pair now stands FIRM at the free place nearest its own gate. The frame
comparison also failed on the view LEF, on the pins' antenna figures alone,
which follow the wiring inside the block; they are now left out of the
comparison, and the rest of the LEF equals 1.0's line for line.

q4: a chain hop over the limit
------------------------------

With each tie pair beside its gate (11.9 um at most), every own check of q4
passed but two. The frame comparison against 1.0 passed in full, the view
LEF included. The scan check failed::

    longest hop 210.5 um, scan_en widest fanout 8, SCE pins reached 6684
    error: chain 14: hop of 210 um from u_fit.u_solve.cofactor[31]$_DFFE_PP_ to u_fit.u_solve.product[33]$_DFF_P_

At the stitch after global placement the longest hop of chain 14 had been
85.4 um. The flop ``u_fit.u_solve.product[33]`` stood at x = 2,771.9 um
after global placement, 2,754.2 um after detailed placement, and 2,589.6 um
after the clock tree stage, whose timing repair moves cells along late
paths. The scan flops are now locked while the repairs of the tree and of
global routing run. The negative case for used spares also failed, because
its copy put a spare flop on a ``scan_en`` net that already drove eight
pins; the copy now picks a neighbour whose scan enable and clock nets have
room.

q5: the layout of the release
-----------------------------

With the scan flops locked through the repairs, the longest hop of q5 is
121.3 um. Every own check of ``make checks`` passed on q5 but the text view
check, whose committed scan chain view was still q4's; the views were then
written again from q5. The figures of the new checks on q5:

.. list-table::
   :header-rows: 1

   * - Check
     - q5
   * - ``gds-inside``
     - 37 layers, 143,788,338 shapes inside the die
   * - ``base-compare``
     - die, tracks, 15 macros, 525 pins, 78,782 supply wires and vias, view
       LEF (4,258 lines without the antenna figures) as in 1.0; 592 rails,
       198 of them one site shorter at the west or east edge
   * - ``spare-checks``
     - 122 clusters, 1,586 cells, 22,800 um2 (2.69% of the cells); every
       standard cell within 144.3 um of a cluster centre (188.5 um
       Manhattan); every spare flop within 85.7 um of a ``clk`` leaf with
       room
   * - ``check_idcode_ties``
     - 31 pairs, 0x24D45001 from the connected cells, each tie within
       11.9 um of its gate
   * - ``scan-checks``
     - 16 chains of 415 or 416, longest hop 121.3 um
   * - ``hold-area``
     - 3.38%
   * - ``ir-bist``
     - VDD 1.25%, VSS 1.20% at 1.25 times BIST power
   * - ``decap-capacitance``
     - 158,136 decap cells, 5.376 nF, 101.3 uA of leakage at 1.2 V
   * - ``census``
     - 50,950 placed, 847,617 um2 of standard cells

Sign-off's figures are those of the release build below, which is the
same layout.

f5 and s10: the release
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
``f2831e0``, with ``build`` on an empty folder, took 6,074 s on 15 cores
beside the extra-rules run and a CI run. The layout (build f5) is that of
q5: the final DEF is the same byte for byte. Sign-off run s10::

    SIGNOFF PASS motion_estimator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (s8)
     - Release 1.1 (s10)
   * - Setup, func, slow corner (ns)
     - +0.261
     - +0.437
   * - Hold, worst of every mode and corner (ns)
     - +0.085
     - +0.084
   * - Port-register skew of ``clk``, slow (ps)
     - 194
     - 186
   * - Static IR drop, VDD / VSS
     - 0.32% / 0.34%
     - 0.33% / 0.32%
   * - Power, functional workload (mW)
     - 108.0
     - 108.7
   * - Standard cell area (um2)
     - 825,666
     - 847,617
   * - Utilization
     - 53.3%
     - 53.7%
   * - Routing check (s)
     - 1,310
     - 4,927

The routing check, which runs the router's rule checker over every wire,
fill cell included, took most of the run with the decap cells in place. The
own checks of the same ``make signoff`` all passed; the figures are those of
q5 in the table above, and the chain and BIST text views matched the
committed ones. ``runs/signoff.csv`` is this run's. The structural count
finds 875 undetectable pin faults on the data inputs (804 in release 1.0),
529 classes once equivalent faults merge (528).

The CI run from a fresh clone of the same commit, with an empty ``HOME``,
passed 10 of 10 steps in 688 s.

d2: the kit's extra rules
-------------------------

The kit's 862 DRC rules, the extra ones included, ran on the final layout of
q5 in a run of their own (``signoff run signoff/motion_estimator_drc.toml
--only decks``, 6,057 s for DRC and 1,743 s for LVS beside the release run)::

    PASS  lvs          11 of 11 items passed, 1743 s
    PASS  drc          3 of 3 items passed, 6057 s
    deck | ran 862 KLayout rules; markers in .../so_drcx_q5/drc

q5's final DEF is byte for byte that of the release build f5, and the two
GDS files differ only in their header dates, so the run holds for the
release layout. Run d1 of release 1.0 took 8,818 s for the same rules.

Not run
-------

The density rules of the kit (there is no metal fill), and a metal-only
revision on the 1.1 base, which V2, V5 and W9 leave to the first such
change.
