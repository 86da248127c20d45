Runs
====

Every run of the block that we kept a figure from is in the table below,
all of them from 2026-12-20 to 2026-12-22. Each run was built in a scratch folder from the
scripts as they stood at the time, so a run id names a state of the flow, not
a commit.

The timing figures are setup WNS and TNS at the slow corner (1.08 V, 125 C)
and the worst hold slack of any corner, in ns. Their basis follows the stage
reached:

.. list-table::
   :header-rows: 1

   * - Stage
     - Timing basis
     - Overflow
   * - synthesis
     - ideal clocks, wires by fan-out, before any repair
     - none
   * - placement
     - estimated wires, ideal clocks
     - the placer's final overflow, then the total congestion of a trial
       global route (tracks)
   * - global route
     - global routes, propagated clocks
     - tracks over the adjusted capacity, first route and after the repairs
   * - route
     - extraction with the platform's rules, both corners
     - that of the global route
   * - sign-off
     - the sign-off command's own extraction, 5% OCV, every mode
     - that of the global route

DRC is the detailed router's marker count, which is not the sign-off DRC
deck. Cell area counts the standard cells without fill and without the 15
SRAMs (1,899,624 um2), and utilization counts both over the core. A dash
means that the run did not measure the figure or that its report was not
kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Change
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
     - Util.
   * - p0
     - 2026-12-20
     - Flow trial on a stub top with the real ports and the 15 SRAM wrappers
     - placement
     - +0.02
     - 0
     - -0.67
     - 0.089 / 14
     - \-
     - 490,298
     - 48.1%
   * - p1
     - 2026-12-20
     - Real RTL, first placement, handshake pins beside their own data
     - placement
     - -1.25 (``cur_ready``)
     - \-
     - \-
     - 0.100 / 65
     - \-
     - 688,731
     - 52.1%
   * - p2
     - 2026-12-20
     - The six handshake pins together at the foot of band N
     - placement
     - -0.77
     - -5.46
     - -0.71
     - 0.091 / 113
     - \-
     - 688,512
     - 52.1%
   * - p3
     - 2026-12-20
     - Scan flip-flops swapped in and chains stitched during placement
     - placement
     - +0.24
     - 0
     - -0.57
     - 0.093 / 48
     - \-
     - 805,212
     - 54.5%
   * - g1
     - 2026-12-20
     - Static IR of p2 and p3 on the old grid (Metal4 straps), platform wire
       values
     - IR check, worst 2.42% (p2) and 3.37% (p3), failed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - g2
     - 2026-12-20
     - The IR check puts the LEF resistances back
     - IR check, worst 1.53% (p2) and 1.97% (p3)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - g3
     - 2026-12-20
     - New grid on Metal5 and TopMetal1, supply pins over four straps
     - IR check, worst 0.83% (p2) and 1.15% (p3)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - g4
     - 2026-12-20
     - g3 with every power times 10, to show that the check fails
     - IR check, worst 8.31% (p2), failed as intended
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r0
     - 2026-12-20
     - RTL before the timing fixes
     - synthesis
     - -1.96
     - -117.9
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r1
     - 2026-12-20
     - Partial-product stage and shorter remainder step in the solver,
       block-0 prediction registered, current words registered at both ends
       of the channel
     - synthesis
     - -1.52
     - -83.1
     - \-
     - \-
     - \-
     - \-
     - \-
   * - b1
     - 2026-12-20
     - Testbench and mutants on the RTL before the fixes of r1
     - bench, coverage and mutants, failed (24 of 30)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - b2
     - 2026-12-20
     - TAP scan paused in Pause-DR, BIST under ``scan_mode``, own SRAM models
       with stuck bits, RTL of r1
     - bench, coverage and mutants (27 of 30)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - pd2-1a
     - 2026-12-20
     - Floorplan, scan swap and stitch on the real RTL
     - placement
     - -0.54
     - -1.23
     - -0.61
     - 48
     - \-
     - 753,264
     - 53.4%
   * - pd2-1b
     - 2026-12-20
     - SRAM capture registers in regions at their macros, gates at
       ``A_CLK``, new constraints
     - global route
     - +0.24
     - 0
     - +0.06
     - 304, 188
     - \-
     - 780,285 (tree)
     - \-
   * - pd2-2
     - 2026-12-20
     - Pass-through stages in 40 um strips
     - global route
     - \-
     - \-
     - \-
     - 396, 254
     - \-
     - \-
     - \-
   * - pd2-3
     - 2026-12-20
     - Bus port buffers moved into the strips
     - global route, 136 antenna violations
     - \-
     - \-
     - \-
     - 47, 57
     - \-
     - \-
     - \-
   * - pd2-4
     - 2026-12-20
     - Strips 60 um wide
     - global route, 136 antenna violations
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - pd2-5
     - 2026-12-20
     - A diode beside every ``pt_in`` buffer
     - global route
     - +0.20
     - \-
     - +0.10
     - 88, 83
     - \-
     - \-
     - \-
   * - pd2-6
     - 2026-12-20
     - ``PLACE_DENSITY`` 0.45
     - global route
     - +0.31
     - \-
     - +0.10
     - 75, 67
     - \-
     - \-
     - \-
   * - pd2-7
     - 2026-12-20
     - One site of padding
     - global route
     - +0.14
     - \-
     - +0.10
     - 21, 29
     - \-
     - \-
     - \-
   * - pd2-8
     - 2026-12-20
     - Global padding 2, bus port nets dont_touch
     - route and GDS
     - +0.12
     - 0
     - +0.04
     - 4, 2
     - 0
     - 804,079
     - 54.5%
   * - pd2-8 s
     - 2026-12-20
     - Sign-off of pd2-8 (slack, electrical)
     - sign-off, failed
     - +0.20
     - 0
     - -2.81
     - \-
     - \-
     - \-
     - \-
   * - pd2-9
     - 2026-12-20
     - Tree without insertion delay, scan modes in the hold repair
     - route, failed on the grid's vias
     - +0.51 (global route)
     - \-
     - +0.10 (global route)
     - 0
     - 59
     - \-
     - \-
   * - pd2-10
     - 2026-12-20
     - Committed grid, 17 um side halo, scan modes at global route
     - route, sign-off failed
     - -0.137
     - -0.911
     - -0.070
     - 0, 1
     - 0
     - 821,809
     - 54.8%
   * - pd2-10 e1
     - 2026-12-20
     - ECO on the flow's own extraction
     - ECO, sign-off failed
     - -0.152
     - \-
     - +0.073
     - \-
     - 0
     - \-
     - \-
   * - pd2-10 e2
     - 2026-12-20
     - ECO with the scan scenes defined twice
     - ECO, not kept
     - \-
     - \-
     - -0.93 (ECO input)
     - \-
     - \-
     - \-
     - \-
   * - pd2-10 e3
     - 2026-12-20
     - ECO on sign-off's parasitics
     - ECO, slack and electrical passed, clocks failed
     - +0.023
     - 0
     - +0.076
     - \-
     - 0
     - 836,569
     - 55.1%
   * - pd2-11
     - 2026-12-20
     - pd2-10 and its ECO again in an empty folder
     - ECO, slack and electrical passed
     - +0.023
     - 0
     - +0.076
     - \-
     - \-
     - \-
     - \-
   * - pd2-12
     - 2026-12-20
     - Scan chain ends hung on their clock gate
     - route, sign-off failed
     - -0.104
     - \-
     - -0.246
     - 0, 1
     - 0
     - 815,927
     - 54.7%
   * - pd2-12 e
     - 2026-12-20
     - ECO of pd2-12
     - ECO, clocks failed
     - +0.025
     - 0
     - +0.104
     - \-
     - 0
     - 831,768
     - 55.0%
   * - s1
     - 2026-12-20
     - Whole sign-off of a clean build of the committed design, before the
       ECO stage
     - sign-off, stopped in DRC
     - -0.195
     - -2.177
     - -2.019
     - 0, 1
     - 0
     - 831,238
     - 55.0%
   * - pd2-13
     - 2026-12-20
     - Chain ends behind a buffer on their gate, new scan stitching
     - route, sign-off failed
     - -0.151
     - \-
     - -2.182
     - \-
     - \-
     - \-
     - \-
   * - sc1
     - 2026-12-20
     - Second scan stitch after the final global placement
     - placement
     - \-
     - \-
     - \-
     - 0.093 / 0
     - \-
     - \-
     - \-
   * - sc2
     - 2026-12-20
     - sc1 with the 44 ``ring_clk`` flops in a region of their own
     - placement
     - +0.55
     - 0
     - -0.61
     - 0.092 / 0
     - \-
     - 767,789
     - 53.7%
   * - pd2-14
     - 2026-12-20
     - A bare bus port gets a buffer before the strips close
     - route, sign-off failed
     - -0.117
     - \-
     - -0.230
     - 0
     - 0
     - 817,150
     - 54.7%
   * - pd2-14 e
     - 2026-12-20
     - ECO of pd2-14
     - ECO, sign-off failed by 22 ps
     - -0.022
     - -0.050
     - +0.059
     - \-
     - 0
     - 830,556
     - 55.0%
   * - f1
     - 2026-12-20
     - Clean build of the committed flow and RTL, ring region, second stitch
     - route
     - +0.02
     - 0
     - \-
     - 2
     - 0
     - \-
     - \-
   * - s2
     - 2026-12-20
     - ECO of f1 on sign-off's parasitics, then the whole sign-off
     - ECO, sign-off failed (slack, sdc, antenna)
     - -0.004
     - -0.011
     - -1.223
     - \-
     - 0
     - 842,061
     - 55.2%
   * - e1
     - 2026-12-20
     - Delay chains on mdl_ready and vec_ready in the ECO (taken back)
     - ECO
     - -1.779
     - \-
     - -0.480
     - \-
     - \-
     - \-
     - \-
   * - i1
     - 2026-12-20
     - Scan isolation of the stream inputs, outline of f1
     - route
     - +0.11 (global route)
     - 0
     - +0.10
     - 0
     - 0
     - 815,360
     - 54.7%
   * - o1
     - 2026-12-20
     - Outline of 6,678 sites by 424 rows
     - route
     - +0.40 (global route)
     - 0
     - +0.10
     - 0
     - 0
     - 809,490
     - 52.7%
   * - sc3 to sc5
     - 2026-12-20
     - Scan stitch: region positions, free port legs, segment moves, chain ends and starts on the main tree
     - placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - s3
     - 2026-12-20
     - Whole sign-off of the ECO result of t3c (i1, o1, sc3, ECO antenna repair)
     - sign-off failed (electrical, clocks, crossings, stale rows)
     - +0.530
     - 0
     - +0.108
     - 0
     - 0
     - 817,013
     - 52.9%
   * - t4
     - 2026-12-20
     - Slew margin, ECO slew repair and hold margin 0.04 ns, chain ends on the main tree
     - sign-off of slack, electrical, clocks, crossings, antenna, sdc
     - +0.171
     - 0
     - +0.094
     - 0
     - 0
     - 816,000
     - 52.9%
   * - f2
     - 2026-12-20
     - Clean build of commit dbac2f1 with make signoff (stopped)
     - sign-off, electrical failed on pt_in[66]
     - \-
     - \-
     - \-
     - 0
     - 0
     - \-
     - \-
   * - f3, s4
     - 2026-12-20
     - Clean build of commit 34d8392, RTL freeze, make signoff with --record
     - sign-off open (sdc)
     - +0.448
     - 0
     - +0.086
     - 0
     - 0
     - 817,607
     - 52.9%
   * - b3
     - 2026-12-20
     - Ring timing check in the bench for mutant 11; design, bench, coverage, gatesim and mutants on the frozen RTL
     - sign-off of the bench checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - t8
     - 2026-12-20
     - Limits with the mean reference for the stream and bus budgets; timing group alone on the layout of f3
     - sign-off, timing group
     - +0.309
     - 0
     - +0.086
     - 0
     - \-
     - 817,607
     - 52.9%

   * - o1b
     - 2026-12-20
     - Observe registers on the data inputs (33), first build
     - placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - o2, s5
     - 2026-12-20
     - Observe registers kept through the floorplan; sign-off stopped after timing
     - sign-off, failed setup and hold
     - -0.301
     - -0.963
     - -0.046
     - 0
     - 0
     - \-
     - \-
   * - o3, s6
     - 2026-12-20
     - Kit multiplexers in the handshake wrappers, lone flops regrouped, core of 422 rows
     - sign-off, failed slew
     - +0.261
     - 0
     - +0.085
     - 0
     - 0
     - 825,663
     - 53.3%
   * - o5
     - 2026-12-20
     - Trial: one site free at the west and east edges
     - route, one short
     - \-
     - \-
     - \-
     - 0
     - 1
     - \-
     - \-
   * - o6, s7
     - 2026-12-20
     - ECO sizes drivers near the slew limit on sign-off's wires
     - sign-off, PASS
     - +0.261
     - 0
     - +0.085
     - 0
     - 0
     - 825,666
     - 53.3%

   * - f4, s8
     - 2026-12-20
     - Clean build of commit e5a5651, make signoff with --record; the layout of o6
     - sign-off, PASS
     - +0.261
     - 0
     - +0.085
     - 0
     - 0
     - 825,666
     - 53.3%

   * - d1
     - 2026-12-20
     - The kit's extra DRC rules on the final layout of o6 (862 rules), decks group alone
     - DRC and LVS, PASS
     - \-
     - \-
     - \-
     - \-
     - 0
     - 825,666
     - 53.3%

   * - q1
     - 2026-12-20
     - Revision 1.1: rows cut at the west and east edges, 122 spare clusters, IDCODE tie bank; pins from the pin placer
     - sign-off's slack, electrical, clocks and placement, PASS
     - +0.372
     - 0
     - +0.088
     - 0
     - 0
     - 850,020
     - \-

   * - q2
     - 2026-12-20
     - Signal pins from the 1.0 table, clock leaves of seven sinks, tie nets kept
     - sign-off's slack, electrical, clocks and placement, PASS
     - +0.444
     - 0
     - +0.087
     - 0
     - 0
     - 843,910
     - \-

   * - q3, s9
     - 2026-12-20
     - Decap in the final fill, tie bank at the gates' centre
     - sign-off s9 stopped in routing; 27 checks passed; IDCODE tie check FAIL
     - \-
     - \-
     - \-
     - 0
     - 0
     - \-
     - \-

   * - q4
     - 2026-12-20
     - Each IDCODE tie pair beside its gate
     - own checks; scan hop 210.5 um FAIL
     - \-
     - \-
     - \-
     - 0
     - 0
     - 850,602
     - \-

   * - q5
     - 2026-12-20
     - Scan flops locked through the repairs of the tree and global route
     - own checks, PASS
     - \-
     - \-
     - \-
     - 0
     - 0
     - 847,617
     - \-

   * - f5, s10
     - 2026-12-21
     - Clean build of commit f2831e0, make signoff with --record; the layout of q5
     - sign-off, PASS
     - +0.437
     - 0
     - +0.084
     - 0
     - 0
     - 847,617
     - 53.7%

   * - d2
     - 2026-12-21
     - The kit's extra DRC rules on the final layout of q5 (862 rules), decks group alone
     - DRC and LVS, PASS
     - \-
     - \-
     - \-
     - \-
     - 0
     - 847,617
     - 53.7%

   * - m1, s11
     - 2026-12-21
     - Revision 1.2: the change on the routed q5 database, by hand; s11 took equivalence and the RTL check against a patched copy
     - sign-off's equiv, rtl and structure, PASS
     - \-
     - \-
     - \-
     - 0
     - 0
     - 847,617
     - 53.7%

   * - m2, s12
     - 2026-12-21
     - The change through make rev12-layout; s12 on the same layout with every check but the function group
     - 17 checks PASS (frozen, DRC, LVS, slack among them); power and IR FAIL on the 1.1 bench's workload
     - +0.529
     - 0
     - +0.084
     - 0
     - 0
     - 847,617
     - 53.7%

   * - t1 to t5
     - 2026-12-21
     - The change with its nets held below Metal5 or with the wires of nets that only gain a pin kept
     - GDS comparison with 1.1: Metal5 and Via4 changed in every try
     - \-
     - \-
     - \-
     - 0
     - 0
     - 847,617
     - 53.7%

   * - f6, s13, s14
     - 2026-12-21
     - Clean build of commit 2928385, make signoff with --record: the 1.1 layout of f5 (s13) and the change on it (s14)
     - sign-off, PASS for both configurations
     - +0.529
     - 0
     - +0.084
     - 0
     - 0
     - 847,617
     - 53.7%

   * - f7, s15
     - 2026-12-21
     - Baseline of revision 1.3: the 1.2 sources folded, IDCODE version 4, clean build of commit 3dcaed6 with the released flow, make signoff with --record; power breakdown of s15
     - sign-off, PASS
     - +0.365
     - 0
     - +0.075
     - 0
     - 0
     - 851,643
     - 53.8%

   * - d3
     - 2026-12-21
     - The kit's extra DRC rules on the final layout of release 1.2 (build f6, 862 rules), decks group alone
     - DRC and LVS, PASS
     - \-
     - \-
     - \-
     - \-
     - 0
     - 847,617
     - 53.7%

   * - v1
     - 2026-12-21
     - Trial of the three power fixes as first written, one instance of each clock gate; sign-off slack and power only (power_mw 61.55)
     - sign-off slack, FAIL
     - -0.345
     - -0.345
     - +0.089
     - 4
     - 0
     - 863,718
     - 54.0%

   * - v2
     - 2026-12-21
     - Fix 1 of 1.3 (idle-unit clock gates) with the flow's gate copies, commit e0c7cc0; sign-off slack and power (power_mw 95.63)
     - sign-off slack, PASS
     - +0.515
     - 0
     - +0.097
     - 5
     - 0
     - 854,530
     - 53.9%

   * - v3
     - 2026-12-21
     - Fix 2 of 1.3 (reference bank selection) on v2, commit 3086c18; sign-off slack and power (power_mw 66.27)
     - sign-off slack, PASS
     - +0.637
     - 0
     - +0.082
     - 1
     - 0
     - 844,079
     - 53.7%

   * - v4
     - 2026-12-21
     - Fix 3 of 1.3 (gates of the working units' register groups) on v3, commit ee4bafb; sign-off slack and power (power_mw 61.35)
     - sign-off slack, PASS
     - +0.683
     - 0
     - +0.084
     - 1
     - 0
     - 851,999
     - 53.8%

   * - v5
     - 2026-12-21
     - Trial on v4, uncommitted: repair with power recovery after the clock tree's repair, which changed no cell; sign-off slack and power (power_mw 61.37, 0.02 more than v4), not taken
     - sign-off slack, PASS
     - +0.691
     - 0
     - +0.086
     - 1
     - 0
     - 851,953
     - 53.8%

   * - f9, s16
     - 2026-12-21
     - Release 1.3: clean build of commit 29eae9e (the three power fixes), make signoff with --record; goal workload_energy_nj met (950,346 nJ), own estimate 1,428,699 nJ, power_mw 61.35
     - sign-off, PASS
     - +0.683
     - 0
     - +0.084
     - 1
     - 0
     - 852,951
     - 53.8%

   * - d4
     - 2026-12-21
     - The kit's extra DRC rules on the final layout of release 1.3 (build f9), decks group alone
     - DRC and LVS, PASS
     - \-
     - \-
     - \-
     - \-
     - 0
     - 852,951
     - 53.8%

   * - s17
     - 2026-12-21
     - Power check alone on a rebuild of commit 29eae9e (release 1.3): power_mw 61.354 and 950,345.7 nJ, as in s16; its breakdown is the baseline of 1.4's tables
     - sign-off (power only), PASS
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - k0 to k3
     - 2026-12-21
     - Mutant check on the IDCODE version 5 RTL with the bench of 1.3 (k0), hand mutants of its six survivors (k1), the check with the rounding run (k2: 28 of 30, 17 of 20), the nine bench runs on an idle machine (k3: 59 s)
     - bench and mutants, PASS
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - f10, s18
     - 2026-12-21
     - Baseline of revision 1.4: make signoff of commit 3139594 (IDCODE version 5) with the flow of 1.3; every check but record passed (power_mw 59.966 against the recorded 61.354)
     - sign-off, FAIL on record alone
     - +0.620
     - 0
     - +0.088
     - 0
     - 0
     - 847,136
     - 53.7%

   * - f11, s19
     - 2026-12-21
     - Baseline of revision 1.4, record build: clean build of commit 8b1acdd (survivor tests in the bench), make signoff with --record; the DEF of f10; 928,847 nJ, power_mw 59.97, clock tree row 9.64 mW
     - sign-off, PASS
     - +0.620
     - 0
     - +0.088
     - 0
     - 0
     - 847,136
     - 53.7%

   * - w1 to w4
     - 2026-12-21
     - Trial trees of the first clock plan on the placement of f10: the tree builder over the taps built 1,649 to 2,265 cells, 11.0 to 17.3 mW by the plan's model, port registers up to 244 ps late
     - clock tree (trial)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - x0a, x0b, x1
     - 2026-12-21
     - Trial trees of the fixed clock plan on the placement of f10: x1 mean 1.847 ns, port registers -113 to +68 ps, 7 to 11 cells, tree row 9.60 mW by the model
     - clock tree (trial)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - h1
     - 2026-12-22
     - Bench on the RTL before and after the TAP and scan mends: BIST at TCK 200, 300 and 500 ns took words up to u+33 before and u+3 after; the scan run stopped on vec_data_held before and passes after
     - bench, FAIL before, PASS after
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - h2
     - 2026-12-22
     - make ring-skew before and after the settings mend: 13 of 65 first fields with a mixed word in each of four delay sets before, all 260 with A or B after; then the run +test=update_at_reset for the mutant survivor of the new ready logic
     - four-state simulation and bench, FAIL before, PASS after
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - h3
     - 2026-12-22
     - make port-compare against release 1.3: eight runs the same, the BIST and scan runs differing as declared
     - port comparison, PASS
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - f12, s20
     - 2026-12-22
     - Early build of the mended RTL (the RTL of commit 041e26a), make signoff: 18 checks passed before the run was stopped for the record build; the own IDCODE tie check failed on a hold delay cell in bit 15's capture path
     - sign-off (stopped), own check FAIL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - f13, s21, s22
     - 2026-12-22
     - Record build of the mended RTL: make all from an empty folder at commit cbf1651; s21 (at 90c8a5a) stopped for a new bench run, s22 (at 435ba09) failed the planted fault alone, whose catch the settings mend had masked
     - sign-off, stopped / FAIL on faults
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - f13, s23
     - 2026-12-22
     - Record sign-off of the mended RTL at commit 3a112ac with --record: 29 checks passed, lock compared by make lock; 954,545 nJ, power_mw 61.63, clock tree row 11.18 mW (3,110 cells, 31 to 40 deep)
     - sign-off, PASS
     - +0.634
     - 0
     - +0.090
     - 0
     - 0
     - 862,985
     - 54.0%

   * - j0
     - 2026-12-22
     - Rebuild of commit ca7eb68 (the baseline before the mends), make all with 6 threads: final DEF without its header equal to f11's; reference for the clock tree trials
     - route (ECO)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - j1 A to J
     - 2026-12-22
     - Clock tree step on a copy of f13's placement with the tree builder's settings changed: no inverters (A, C), repeaters up to 250 to 400 um apart (B to J), leaf clusters bounded at 100 to 200 um across (D to J); 13 to 28 cells deep against 31 to 40
     - clock tree
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - j1 F, D, H, I, J
     - 2026-12-22
     - Five of the trials routed through the ECO stage with the sign-off clocks check: H (repeaters up to 300 um, clusters up to 175 um) alone met all five baseline clock figures, port skew 459 / 288 / 189 ps
     - route (ECO), sign-off clocks only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - f14, s24
     - 2026-12-22
     - Record build of the new clock tree settings at commit 9b32873 with --record: SIGNOFF PASS with 30 checks; the own scan chain view check failed on the DEF digest in its header; folder removed before its logs were read
     - sign-off, PASS; own check FAIL
     - +0.851
     - 0
     - +0.090
     - 0
     - 0
     - 839,804
     - 53.6%

   * - f15, s25
     - 2026-12-22
     - Record build again from an empty folder at commit e8418fc, final DEF equal to f14's: SIGNOFF PASS with 30 checks, every own check passing; 922,184 nJ, power_mw 59.54, clock tree row 9.30 mW (2,273 instances, 16 to 22 deep)
     - sign-off, PASS
     - +0.851
     - 0
     - +0.090
     - 0
     - 0
     - 839,804
     - 53.6%

Records
-------

- `First placement of the real RTL (p1 to p3) <p1-first-placement.rst>`__
- `Power grid and IR drop (g1 to g4) <g1-power-grid.rst>`__
- `Fit and solver paths in synthesis (r0, r1) <r1-fit-paths.rst>`__
- `Testbench mutants (b1 to b3, s6, s7) <b1-mutants.rst>`__
- `SRAM capture regions (pd2-1a, pd2-1b) <pd2-01-capture-regions.rst>`__
- `Pass-through strips, port buffers and diodes (pd2-2 to pd2-5) <pd2-02-pass-strips.rst>`__
- `Overflow in the reference word assembly (pd2-5 to pd2-8) <pd2-05-word-assembly.rst>`__
- `First routed database and scan hold (pd2-8) <pd2-08-first-route.rst>`__
- `Shorter clock tree and the grid's vias (pd2-9, pd2-10) <pd2-09-short-tree.rst>`__
- `ECO stage and port skew (pd2-10, pd2-11) <pd2-10-eco.rst>`__
- `Scan chain ends on their clock gates (pd2-12, pd2-13) <pd2-12-chain-ends.rst>`__
- `Whole sign-off before the ECO (s1) <s1-full-signoff.rst>`__
- `Scan stitch after the final placement (sc1, sc2) <sc1-second-stitch.rst>`__
- `Bare bus port and the last setup miss (pd2-13, pd2-14) <pd2-14-bare-port.rst>`__
- `Clean build, ECO and whole sign-off (f1, s2) <f1-final-build.rst>`__
- `Lane count from the counted cells (l1) <l1-lane-count.rst>`__
- `Delay chains on the ready inputs, taken back (e1) <e1-port-delay-chains.rst>`__
- `Scan isolation of the stream inputs and the outline (i1, o1) <i1-scan-isolation.rst>`__
- `Scan hops, chain ends and the old wiring (sc3 to sc5) <sc3-stitch-hops.rst>`__
- `Whole sign-off of the isolated inputs (t3c, s3, t4) <s3-isolated-signoff.rst>`__
- `RTL freeze, clean build and whole sign-off (f2, f3, s4) <f3-freeze.rst>`__
- `Port budgets from the mean arrival (t8) <t8-port-reference.rst>`__
- `Observe registers and closure (o1b to o6, s5 to s7) <c1-observe-closure.rst>`__
- `Cell census of the release layout (n1) <n1-census.rst>`__
- `Release build and sign-off (f4, s8) <f4-release.rst>`__
- `The kit's extra DRC rules (d1) <d1-extra-drc.rst>`__
- `Revision 1.1 builds (q1 to q5, s9, f5, s10, d2) <q1-revision-1-1.rst>`__
- `Stream handshakes of revision 1.2 on the testbench (r11b, r11m, r12b1 to r12b5) <r12-handshake-bench.rst>`__
- `Revision 1.2 change (m1, m2, t1 to t5, s11, s12, f6, s13, s14) <m1-revision-1-2.rst>`__
- `Baseline of revision 1.3 and its power breakdown (f7, s15) <f7-baseline-1-3.rst>`__
- `The kit's extra DRC rules on release 1.2 (d3) <d3-extra-drc-1-2.rst>`__
- `Power fixes of revision 1.3 (v1 to v5) <v1-power-fixes-1-3.rst>`__
- `Release 1.3 and the kit's extra DRC rules on it (f9, s16, d4) <f9-release-1-3.rst>`__
- `Tests for the mutant survivors of release 1.3 (k0 to k2) <k1-survivor-tests.rst>`__
- `Baseline of revision 1.4 (f10, s17, s18, f11, s19) <f11-baseline-1-4.rst>`__
- `Trial trees of the clock distribution plan (w1 to w4, x0a, x0b, x1) <x1-clock-trials.rst>`__
- `Three RTL mends of revision 1.4 (h1 to h3, f12, s20, f13, s21 to s23) <h1-rtl-mends-1-4.rst>`__
- `The clk tree of the mended layout brought back to the baseline's figures (j0, j1, f14, s24, f15, s25) <j1-clock-tree-1-4.rst>`__
