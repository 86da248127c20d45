Observe registers and closure (o1b to o6, s5 to s7)
===================================================

The observe registers of review T1 went in after RTL freeze: three
``me_scan_observe`` blocks, 33 registers in all, each taking the parity of
eight data pins in capture. Four builds took them to a closed layout. Each
was built from synthesis at 8 threads, in a scratch folder.

o1b: registers gone at the floorplan
------------------------------------

The first build (o1b; the commit that mended it calls it o1, a name that the
outline run of record i1 already has) kept the 33 registers through
synthesis (their keep attribute), but the floorplan's
dead-logic removal took them with their parity trees, since nothing reads
them before the scan stitch::

    Removed 297 unused instances and 297 unused nets.

The chains still held 6,621 flops, as in f3. A floorplan hook
(``flow/scan_keep.tcl``) now marks the registers until the scan swap
replaces them. In o2 the chains hold 6,654 flops, 33 of them observe
registers.

o2 and its sign-off run s5
--------------------------

The whole sign-off run s5 was stopped after the timing and simulation checks,
because two of them failed::

    fail setup/func/slow_1p08V_125C: -0.30061 ns (at least 0), func_rst$_DFF_P_/Q to u_intake.cur_w_q[1]$_DFFE_PP_/D; 5 of 15312 endpoints miss
    fail hold/capture/fast_1p32V_m40C: -0.045583 ns (at least 0), cur_first to u_intake.ref_w_q[4]$_DFFE_PP_/D; 8 of 13241 endpoints miss

Both come from one cause. Synthesis had built the wrapper's written
multiplexer for ``cur_first`` as an ``a21oi`` whose side input is
``observe_q | ~scan_mode``, so with ``scan_mode`` at 1 the pin leg stays open
to timing whenever ``observe_q`` is 1. Capture hold then wanted about 1 ns on
that leg, and the hold repair put delay cells on nets that the reset path to
the intake registers shares (ten delay and buffer cells on the worst path),
which cost the setup. In f3 the same RTL had become an ``a22oi`` with
``~scan_mode`` alone on the pin side, which timing cuts. The selection is now
a kit multiplexer (``sg13g2_mux2_1``), which the layout keeps as it is.

The own scan check also failed on o2: chain 11 had a hop of 203.8 um after
the final placement. The flop ``u_fit.u_solve.op_a[1]`` lay 89 um from the
rest of its group and 19 um from a flop of chain 10, at the edge of a cut. A
lone flop of that kind now changes group before ordering, and the group it
joins gives back its flop nearest to the first group.

o3 and its sign-off run s6
--------------------------

o3 also moved the core one row in from the north and south edges (422 rows),
because the Metal1 rails of the edge rows had reached 0.22 um past the die.
All timing passed (setup +0.261 ns, hold +0.085 ns), and the longest scan hop
was 139.5 um. One check failed::

    fail slew/func/slow_1p08V_125C: 7 pins over; worst _54342_/A_N 2.583 ns (at most 2.507)

The net is part of the ``scan_mode`` tree: 2.8 mm of wire on an inverter of
drive 1. Every mode holds ``scan_mode`` constant, so timing gives the net no
slew and no repair saw it, while sign-off's slew check counts constant nets
too. The ECO now frees ``scan_mode`` and ``scan_en`` for a moment, lists the
pins over 80% of the kit's limit on sign-off's extracted wires, and sizes up
their drivers. In o6 it sized two cells (an ``inv_1`` and a ``buf_1``).

s6 also gave a new mutant survivor, 12: ``observe_q[2]`` stuck at 0 at the
wrapper multiplexer, so that the logic never sees ``ref_first`` in scan. The
bench had seen the field start in scan at the pins only. Its scan_mode run now
counts the vectors that come out (8) and fails on none, which the mutant,
written into a copy of the RTL, makes it do.

A trial that also kept one site free at the west and east edges (for the
wells of the row-end cells, 0.24 um past the die) left a short between
``pt_in[96]`` and ``pt_in[97]`` on Metal5 at x = 5 um after routing, since it
moved the west SRAMs by 0.48 um against the pass-through tracks. It was
dropped, and the wells past the west and east edges are listed in the
integration notes.

o6 and its sign-off run s7
--------------------------

o6 is o3 with the new ECO. Its whole sign-off run s7 ended in SIGNOFF PASS,
30 checks passing and four with nothing to judge::

    figures: ... setup_slack_ns=0.26054 hold_slack_ns=0.085383 timed_endpoints=58088 ...
    SIGNOFF PASS motion_estimator: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks all passed on o6 (``make views`` and ``make checks``), but for
the check of the committed text views, which still held those of o3 and were
then written again from o6. The release build f4 of a clean checkout gave the
layout of o6 (record f4).

.. list-table::
   :header-rows: 1

   * - Build
     - Setup
     - Hold
     - Slew
     - Longest hop
     - Scan flops
     - Hold cells
     - Util.
   * - f3 (before)
     - +0.448
     - +0.086
     - met
     - 149.5 um
     - 6,621
     - 2.82%
     - 52.9%
   * - o2
     - -0.301
     - -0.046
     - \-
     - 203.8 um
     - 6,654
     - \-
     - \-
   * - o3
     - +0.261
     - +0.085
     - 7 pins over
     - 139.5 um
     - 6,654
     - 3.48%
     - 53.3%
   * - o6
     - +0.261
     - +0.085
     - met
     - 139.5 um
     - 6,654
     - 3.48%
     - 53.3%
