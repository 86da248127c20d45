Three RTL mends of revision 1.4 (h1 to h3, f12, s20, f13, s21 to s23)
=======================================================================

Three defects of the baseline of revision 1.4, which it shares with release
1.3, were mended in the RTL and laid out again with the flow of 1.3 (a new
run of the whole flow, not an ECO): the BIST run level took the rising TCK
edge that leaves Update-DR, the settings word crossed from ``ring_clk``
unqualified in the last cycle of a core reset, and the simulation assertions
stopped in scan. Each has a test that was run on the RTL before its mend
(commit ``a8753c0``, whose RTL is that of the baseline) and after it.

BIST run level (h1)
-------------------

``rtl/me_tap.sv`` loaded the run level, and the instruction register, on the
rising TCK edge with the controller in Update-DR (Update-IR), which is the
edge that leaves the state. Both now load on the falling edge in the state.
The BIST run starts BIST three more times while both strips load, with TCK
at 200, 300 and 500 ns. Edge u is the first ``clk`` edge after the falling
TCK edge in Update-DR; the last word taken on each stream, from a copy of the
bench whose error limit was raised so that every period could be seen:

.. list-table::
   :header-rows: 1

   * - TCK
     - Before the mend, ``cur_`` / ``ref_``
     - After the mend, ``cur_`` / ``ref_``
   * - 200 ns
     - u+15 / u+12
     - u+3 / u+2
   * - 300 ns
     - u+21 / u+19
     - u+3 / u-1
   * - 500 ns
     - u+33 / u+33
     - u+3 / u+3

These counts are one edge above those of the defect's report (u+20 at 300
ns, u+2 after the mend), which counts its edges from another origin. Before
the mend the run fails at its first check:

.. code-block:: text

   ERROR at 553891000 ns, clk cycle 66462: ready or valid not low in reset or BIST
     (cur_ready 1 ref_ready 1 vec_valid 0 mdl_valid 0)

Cycle 66462 is edge u+12 of the 200 ns start. After the mend the run ends
with ``BENCH PASS`` in 1.5 to 1.7 s, every BIST with status ``0x0001``.
The bench's hold window had begun at u+11, one edge early; it now begins
at u+12 for every BIST start. The BIST view's cycle count at a TCK of 50 ns
stays at 5,253, since the status poll is paced by TCK.

Assertions in scan (h1)
-----------------------

The new run ``+test=scan +case=flat`` holds ``vec_ready`` and ``mdl_ready``
low in mid-field, runs 300 random rounds of shift and capture, one to twelve
cycles each, and then the resets of power-up and a checked field start.
Before the mend it stops at once:

.. code-block:: text

   [166527000] %Error: me_out.sv:159: Assertion failed in me_tb.dut.u_out.vec_data_held: 'assert' failed.

After the mend, with every function assertion holding off while
``scan_mode`` is high and until the next reset, it passes in 0.55 to 0.9 s.
On the final netlist of f12 the scan and BIST runs also passed in the
four-state simulator from three random start states and from all ones; on
its synthesized netlist the scan run passed from two random starts and all
ones, and the BIST run from one random start and all ones. The sign-off
command's own gate-level runs are those of s22.

The ten bench runs on the mended RTL took 61.5 s together, one after
another on a machine with a load of about 2.5.

Settings crossing (h2)
----------------------

``make ring-skew`` runs ``tb/me_ring_skew_tb.sv`` on a copy of the RTL in
which the core reads the held word's even and odd bits and the update
toggle through delays, in four sets: even/odd bits at 0.5/7.0 ns or
7.0/0.5 ns, each with the toggle at 0.5 and at 7.0 ns, all within the 8.333
ns bound of the crossing constraint. Each of 65 rounds holds word A, shifts
in word B and releases ``rst_n`` so that the ``ring_update`` edge that copies
B falls at an offset from E, the last edge at which the core sees its reset
(the third after ``rst_n`` rises), from -24 ns to +8 ns in steps of 0.5 ns.

Before the mend the core copied the held word at every edge of the reset,
E included. In each of the four sets, 13 of the 65 first fields ran with
``0x00000`` or ``0xFFFFF``, a word that no controller sent, at offsets from
-6.5 to -0.5 ns:

.. code-block:: text

   even0.5_odd7.0_toggle0.5: FAIL
   75852066: offset -6.50 ns: the first field runs with fffff, neither A aaaaa nor B 55555
   77943649: offset -6.00 ns: the first field runs with 00000, neither A 55555 nor B aaaaa

After the mend the last copy falls at E-1 and the field takes it only if the
toggle shows no change at E+1 and E+2. All 260 first fields run with A or
B, and B is pending 20 edges after each start. First take and word:

.. list-table::
   :header-rows: 1

   * - Offset of the update from E
     - Toggle at 0.5 ns
     - Toggle at 7.0 ns
   * - -24.0 ns
     - E+3, B
     - E+3, B
   * - -23.5 to -17.5 ns
     - E+3, B
     - E+6, B
   * - -17.0 to -15.5 ns
     - E+6, B
     - E+6, B
   * - -15.0 to -9.0 ns
     - E+6, B
     - E+7, B
   * - -8.5 to -7.0 ns
     - E+7, B
     - E+7, B
   * - -6.5 to -0.5 ns
     - E+7, B
     - E+3, A
   * - 0.0 to +8.0 ns
     - E+3, A
     - E+3, A

E+3 is the sixth edge after ``rst_n`` rises, as before the mend; E+6 and E+7
are the ninth and tenth. ``make ring-skew-negative`` copies the word up to E
again and fails in the two sets with the toggle at 7.0 ns, where the first
synchronizer stage misses an update just before E. Each set takes about one
second in the four-state simulator.

The first mutant check on the mended RTL (in CI from a clean clone of
commit ``90c8a5a``) passed its bars, 28 of 30 and 16 of 20, with a new
survivor in the ready logic of the settings: ``rtl/me_ring.sv:135``,
``copy_wait_q == 3'd1`` read as ``3'd0``, which lets a field start at the
sixth edge on a copy that an update may have met. The bench had no run with
an update at the end of a reset, so the run ``+test=update_at_reset`` was
added: three core resets with both first words on the bus and the update's
``ring_clk`` edge between ``clk`` edges 1 and 2, 2 and 3, and 3 and 4 after
``rst_n`` rises. On the mended RTL the fields start at edges 9, 10 and 6, in
0.3 s. The mutant fails it:

.. code-block:: text

   ERROR at 58385000 ns, clk cycle 7005: with a ring update between edges 1 and 2 after rst_n rose,
     the field started at edge 10, expected 9
   ERROR at 115924000 ns, clk cycle 13910: cur_ready 1 ref_ready 1 at edge 6 after rst_n rose,
     with a ring update between edges 2 and 3

and so does the RTL before the mend, which starts every field at the sixth
edge:

.. code-block:: text

   ERROR at 58336000 ns, clk cycle 7000: cur_ready 1 ref_ready 1 at edge 6 after rst_n rose,
     with a ring update between edges 1 and 2

Port comparison (h3)
--------------------

``make port-compare`` against release 1.3 (``29eae9e``, its IDCODE set to
version 5) gives the same signatures in eight of the ten runs. The two runs
named in ``PORT_DIFFER`` then part as they should (the run of updates at the
end of a reset, added after this comparison, is named there too):

.. code-block:: text

   port_compare: 3_bist_static: differs as declared, first in cycles 16385 to 20480 (...); the baseline run
     ends without a pass: ERROR at 553891000 ns, clk cycle 66462: ready or valid not low in reset or BIST (...)
   port_compare: 10_scan_flat: differs as declared, first in cycles 16385 to 20480 (...); the baseline run
     ends without a pass: [166527000] %Error: me_out.sv:159: Assertion failed in me_tb.dut.u_out.vec_data_held
   PORT COMPARE PASS (10 runs)

The first BIST start, in mid-search with TCK at 50 ns, already holds the
function half a TCK period earlier than release 1.3 did.

Layout and sign-off (f12, s20, f13, s21 to s23)
-----------------------------------------------

Build f12 ran ``make all`` on the mended RTL (that of commit ``041e26a``)
with the flow of 1.3 and 8 threads. Its sign-off run s20 had passed 18
checks, bench, equivalence, crossings, slack and timing among them, when it
was stopped to free the machine for the record build. Its own checks had
stopped at the IDCODE tie check:

.. code-block:: text

   error: bit 15: _58047_ B_N reaches no flop within 4 gates, not u_tap.dr_shift_q[15]

Repair had put a hold delay cell (``hold19102``) between the last gate of
that bit's capture logic and ``u_tap.dr_shift_q[15]``, so the path counted
five cells. The check now lets buffers and delay cells pass without counting
them (commit ``90c8a5a``); with the bound at three gates bit 15 still fails.

Build f13 is the record build: ``make all`` from an empty folder at commit
``cbf1651`` (6 threads), whose final DEF equals f12's without its header.
The later commits change no RTL, constraint or flow file; at ``435ba09``,
whose design description gained a bench run, synthesis ran again and wrote
the same netlist, and no later stage was redone. Sign-off ran three times on
it with ``make signoff SIGNOFF_FLAGS=--record``:

- s21, at ``90c8a5a``, was stopped after 20 checks had passed, when the
  mutant survivor above called for a new bench run.
- s22, at ``435ba09``, ended in SIGNOFF FAIL on the check of planted faults
  alone: ``flags_kept_in_reset`` (the intake's waiting flags kept through a
  reset) no longer failed the bench, because its catch, both first words
  held through a reset, now waits for the settings at the fifth edge as
  well. The handshake run gained a reset with a word of the old field held,
  whose skip flag shows the fault (ready at the fifth edge), in ``3a112ac``.
- s23, at ``3a112ac``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 104 s
   PASS  mutants      2 of 2 items passed, 1897 s
   PASS  gatesim      22 of 22 items passed, 1907 s
   PASS  drc          3 of 3 items passed, 1956 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  routing      6 of 6 items passed, 1776 s
   PASS  power        5 of 5 items passed, 1667 s
   PASS  faults       1 of 1 items passed, 85 s
   SIGNOFF PASS motion_estimator: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The build stood outside the project's parent folder, so the run found no
lock to compare; ``make lock`` on ``3a112ac`` in the project's checkout
passed it (lock 2 of 2). Every own check passed on f13, the port comparison
with its three declared runs among them, then the energy check and the
clock figures. The mutant check caught 28 of 30 and 17 of 20; the survivors
are the five of runs/k1, at their new line numbers, and ``make
hand-mutants`` with the eleven runs passed on the mended RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline (f11, s19)
     - Mended (f13, s23)
   * - Setup, func, slow / typical / fast
     - +0.620 / +2.061 / +2.635 ns
     - +0.634 / +2.255 / +2.839 ns
   * - Setup, shift and capture, slow / typical / fast
     - +3.774 / +4.125 / +4.323 ns
     - +2.928 / +3.587 / +3.954 ns
   * - Hold, func / scan, fast
     - +0.088 / +0.089 ns
     - +0.090 / +0.092 ns
   * - Placed cells, cell area
     - 50,313, 847,136 um2
     - 51,699, 862,985 um2
   * - Hold cells
     - 2,061, 2.74%
     - 2,618, 3.45%
   * - Clock tree: cells, depth, row of the power breakdown
     - 2,323 cells, 23 to 32 deep, 9.64 mW
     - 3,110 cells, 31 to 40 deep (2,481 inverters), 11.18 mW
   * - Mean ``clk`` arrival; port skew slow / typical / fast
     - 2.781 ns; 479 / 297 / 195 ps
     - 2.792 ns; 485 / 301 / 204 ps
   * - ``power_mw``; ``workload_energy_nj``
     - 59.966; 928,847.3
     - 61.625; 954,544.8
   * - Own energy estimate
     - 1,407,204.4 nJ
     - 1,432,899.7 nJ

The RTL adds three flip-flops (6,689 on the chains). The tree builder,
given the new placement, built deep inverter chains again, as in release
1.3 (runs/f11, K14), where the baseline's tree had been 787 cells smaller;
the clock tree's 1.54 mW is most of the rise in power, and the energy
stays below the locked goal of 1,420,614 nJ. The flow's tree settings were
not changed, since the mends call for no other work, and the revision 1.4
plan's baseline figures refer to f11.
