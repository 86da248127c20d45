Testbench mutants (b1 to b3, s6, s7)
====================================

The sign-off command draws 30 mutants from the whole RTL and 20 from its
control logic, runs the testbench on each and counts those that some run
catches. The specification's limits are 85% for the whole draw and 70% for
control. Both runs checked only lock, design, bench, coverage and
mutants.

b1 ran on the RTL before the timing fixes of r1 and failed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 437 s
         fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
         note: survivor 3 (all): rtl/me_tap.sv:82: u_tap.tap_tms stuck at 1 as the condition of 'tap_tms ? UPDATE_DR : PAUSE_DR', in the logic of u_tap.state_next
         note: survivor 9 (all): rtl/me_mbist.sv:93: u_mbist.bist_ren_q stuck at 0
         note: survivor 16 (all): rtl/me_sram_512x64.sv:46: u_cur_bank0.scan_mode stuck at 0 in '~scan_mode', in the logic of u_ref_bank2.macro_men

Three survivors showed where the testbench did not look. No run ever took the
TAP through Pause-DR (3). BIST passed even when it never read, because the
SRAM models had no fault to find (9). Nothing checked that ``scan_mode``
keeps the macros disabled (16). The BIST run now pauses a TAP scan in
Pause-DR, runs BIST with ``scan_mode`` high (every fail flag must set and no
SRAM access may happen), and gives chosen macros a stuck bit through our own
macro models, so that each fail flag must match its macro. b2 ran this
testbench on the RTL of r1:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 350 s
   figures: bench_block_cycles=451 bench_fit_cycles=10765 bench_bist_cycles=5253

.. list-table::
   :header-rows: 1

   * - Figure
     - b1
     - b2
   * - Whole draw caught
     - 24 of 30 (80%)
     - 27 of 30 (90%)
   * - Control draw caught
     - 18 of 20 (90%)
     - 18 of 20 (90%), one more proved equivalent
   * - ``fit_cycles``, ``block_cycles``, ``bist_cycles``
     - 10,664, 451, 5,253
     - 10,765, 451, 5,253

Five mutants survive in b2:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no run catches it
   * - 11
     - ``u_ring.copy_wait_q[1]`` stuck at 0, so the core copies the held
       ring word a few cycles sooner after the toggle is seen
     - The wait covers the settling of a word that crosses without
       synchronizers. In simulation the word has no wire delay and is
       already stable, so an earlier copy is the same copy.
   * - 24
     - ``u_search.gl_y_q[0]`` stuck at 1 in ``gl_y_q + 2048``, before the
       shift right by 12
     - Equivalent. Bit 0 of 2048 is zero, so bit 0 of the sum makes no
       carry, and the shift drops it.
   * - 29
     - Bit 0 of the constant in ``group_column[g] < -11'(p)`` inverted, which
       moves the left-edge test of ``u_ref_strip.left_q`` by one column
     - Not worked out yet.
   * - 90
     - The function read term of ``u_vec_bank0.read_q`` stuck at 1, so the
       capture register of that macro loads on every cycle
     - Not worked out yet.
   * - 101
     - ``model_sent`` taken as 1 in the fit's SEND state, so
       ``model_valid`` is raised before the output stream has sent the
       model
     - Not worked out yet.

Not checked: the reasons for 29, 90 and 101. b1 and b2 ran on the RTL
alone, so their figures say nothing about the netlist.

b3: the survivors worked out
----------------------------

The draw of the frozen RTL (sign-off run s4) numbers its mutants a little
differently: b2's 24 is 25 there, 29 is caught, and 11, 25, 90 and 101
survive (28 of 30 and 18 of 20). Each survivor was worked through against
the specification.

- 11 does change what the ports show. The count of ``copy_wait_q`` goes from
  4 straight to 1, so the held ring word reaches the pending settings on the
  fifth ``clk`` edge after the ``ring_update`` edge instead of the seventh.
  Two synchronizer stages and the four cycles of the update rule put the
  earliest allowed copy on the sixth edge, and a field that starts on the
  copy's own edge keeps the older settings. The ring run now sends a third
  update and starts field 0 exactly on that sixth edge, so field 0 must
  still run with the case word. It checks that the start falls on that edge
  and that the update edge is at least 0.5 ns from a ``clk`` edge. With the
  mutant it fails (``field 0 model word 0: ffff9800, expected ffff8000``).
- 25 is equivalent. Bit 0 of 2048 is zero, so forcing bit 0 of ``gl_y_q``
  makes no carry, and the shift right by 12 drops it.
- 90 cannot change specified behaviour. ``A_DOUT`` changes only at an edge
  with a read, so once the macro has been read the capture register already
  holds that word, and an extra load reloads it. Before the first read the
  register holds a power-up value that nothing uses: the vector store and
  BIST use a word only after their own read.
- 101 cannot change specified behaviour. ``model_valid`` has one reader, the
  search's global candidate step, and the search stays idle from
  ``field_done`` until the model is sent, because ``fit_busy`` holds it.
  The early ``model_valid`` only differs in the first fit after a reset or
  BIST, and nothing reads it before both versions hold 1.

The sign-off command's own proof did not settle 25, 90 or 101 on the whole
design, so they stay survivors in its count; the arguments above were
worked by reading, and 25's with a separate proof of the expression. With
the new step the bench still passes with 451, 10,765 and 5,253 cycles.

b3 ran design, bench, coverage, gatesim and mutants on the frozen RTL with
this testbench, the netlists of build f3 beside it:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 66 s
   PASS  gatesim      14 of 14 items passed, 391 s
   PASS  mutants      2 of 2 items passed, 546 s
   figures: bench_block_cycles=451 bench_fit_cycles=10765 bench_bist_cycles=5253

The whole draw now catches 29 of 30 (96.7%) and control 18 of 20 (90%, one
more proved equivalent). The seven bench runs take 46 s together, over the
40 s at which the command notes that gatesim and mutants slow down.

The observe registers and the kit multiplexers in the handshake wrappers
changed the text of ``me_scan_wrap``, and the draw of sign-off run s6 held a
new survivor there:

.. code-block:: text

   survivor 12 (all): rtl/me_scan_wrap.sv:26: u_stream_wrap.observe_q[2] stuck at 0 at pin A1 of u_stream_wrap.g_select[2].u_select

With it the logic never sees ``ref_first`` while ``scan_mode`` is high. The
bench's scan_mode run waited for a field start, which it sees at the pins,
and so passed. That run now counts the vectors that come out while
``scan_mode`` is high (8 on the present RTL) and fails on none. Written into
a copy of the RTL, the mutant makes ``test=bist,case=static`` fail with "no
vectors while scan_mode was high". In s7 the draw catches 29 of 30 and
control 18 of 20 again, with 25, 90 and 101 the survivors as before. No
mutant fell in ``me_scan_observe``, whose registers no output reads, so the
command's proof replaces any mutant there. The bench runs take 48 s.
