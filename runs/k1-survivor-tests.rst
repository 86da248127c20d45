Tests for the mutant survivors of release 1.3 (k0 to k2)
========================================================

The mutant check of release 1.3 (sign-off run s16) left six survivors, which
the run record Power fixes of revision 1.3 lists with the tests that it
expected to catch them (section Mutants). Revision 1.4 changes only the IDCODE version
(commit ``3139594``), so run k0, ``signoff run --only bench,mutants`` on that
RTL with the bench of release 1.3, drew the same six:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 293 s
           note: survivor 9 (all): rtl/me_ref_strip.sv:393: bit 0 of a constant inverted in 'group_column[g] < -11'(p)', in the logic of u_ref_strip.left_q
           note: survivor 28 (all): rtl/me_search.sv:1004: u_search.gl_y_q[0] stuck at 1 in 'gl_y_q + 32'sd2048', in the logic of u_search.gl_round_y (Yosys's $add, pin A, bit 0 of 32)
           note: survivor 29 (all): rtl/me_search.sv:1109: u_search.gl_row_y_q[6] inverted (Yosys's $dff, pin Q, bit 6 of 32)
           note: survivor 91 (control): rtl/me_sram_512x32.sv:91: 'macro_men & ren' stuck at 1 in '(macro_men & ren) | (macro_bist_men & bist_ren)', in the logic of u_vec_bank0.read_q
           note: survivor 102 (control): rtl/me_fit.sv:296: the value after 'if (model_sent) begin' stuck at 1, in the logic of u_fit.model_valid
           note: survivor 108 (control): rtl/me_solve.sv:366: 'state == COLLECT' stuck at 1, in the logic of u_fit.u_solve.flip

We worked each one through the RTL. Only the row accumulator of the global
model (29) changes what a port shows, and it now has a test. The other five
change nothing at any port in function, so the tests that the 1.3 record
proposed for them could not fail, and they stay survivors with the reasons
below. The numbers are those of this draw and move when the RTL changes.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Test, or why no port shows it
     - Hand mutant (k1)
   * - 29
     - ``rtl/me_search.sv:1109``, ``gl_row_y_q[6]`` read inverted. Its one
       reader is ``gl_y_q <= gl_row_y_q;`` at line 1115, where a new block
       row starts, so each row start from row 1 on is 64 (1/64 line) too
       high or too low, and the error carries into the rows below
     - ``+test=case +case=rounding +blocks=120``, see below
     - caught: ``field 1 block 75 (bx 15, by 1): vector 91000207 (dx 7 dy 2
       conf 0 gain 145), expected fffff900 (dx 0 dy -7 conf 255 gain 255)``
   * - 9
     - ``rtl/me_ref_strip.sv:393``, ``left_q[g][p] <= (group_column[g] <
       -11'(p));`` with the constant -1 of group 1, position 1 made 0
     - Equivalent. The two differ only at ``group_column`` -1, that is word
       W -1 and fine offset 7, where position 1 is column 0. The mutant
       gives it the edge sample, byte 0 of the window, and the RTL gives it
       byte 8. Words -1 and 0 both clamp to word 0, so the first two words
       of the window come from the same capture register, and both bytes
       are the sample of column 0
     - passes all nine runs
   * - 28
     - ``rtl/me_search.sv:1004``, ``(gl_y_q + 32'sd2048) >>> 12`` with bit
       0 of ``gl_y_q`` at 1
     - Equivalent. Bit 0 of 2048 is 0, so bit 0 of the sum carries nothing,
       and the shift by 12 drops it
     - passes all nine runs
   * - 91
     - ``rtl/me_sram_512x32.sv:91``, ``read_q`` of ``u_vec_bank0`` high in
       every cycle, so its capture register loads on every edge
     - ``A_DOUT`` changes only at an edge that reads, and every read raises
       ``read_q`` in the RTL too, so after the macro's first read both
       registers hold the last word read. Before it they differ, but the
       vector store and the BIST use the register only two cycles after a
       read of their own. Only a scan capture cycle, which the bench does
       not run, loads the two differently
     - passes all nine runs, with every instance of the wrapper changed
   * - 102
     - ``rtl/me_fit.sv:296``, ``model_valid`` set in ``SEND`` before
       ``model_sent``
     - ``model_valid`` is cleared only by a reset, so the two differ only
       in the first fit after a reset or a BIST start, between ``SEND`` and
       the last model word. Its one reader is the search's global candidate
       step, which runs for block 0 only once ``fit_busy`` has fallen, and
       ``busy`` still waits for ``model_sent``. A field held by ``mdl_ready``
       low therefore waits in both
     - passes all nine runs
   * - 108
     - ``rtl/me_solve.sv:366``, ``flip <= (state == COLLECT) && result_valid
       && ...`` without the state term
     - Equivalent. ``result_valid`` comes four cycles after the last product
       of a group is issued, and the state moves from ``ISSUE`` to
       ``COLLECT`` with that last issue and waits there for it. No other
       state issues products, so ``result_valid`` is never high outside
       ``COLLECT``
     - passes all nine runs

The reasons were worked by reading the RTL. No proof of them was run, and
the sign-off command's own proof did not settle any of them within its time.

The rounding case
-----------------

A global candidate one line off matters only where it is the one candidate
that reaches the block's motion, and the model's prediction must lie close
enough to a rounding boundary for 1/64 line to move it. The new case
``rounding`` builds both. Field 0 has four regions moving by (0, -2), (2,
-1), (1, 1) and (3, 2), and the fit lays the plane ``b = (362, 104, 566)``
through them, with four passes solved. Row 1 starts at ``362 - 30*104 -
17*566 + 566 = -11,814``, and block 75 (bx 15) predicts ``-11,814 + 15*104 =
-10,254``, that is -2.5034 lines, which rounds to -3. With bit 6 of the row
start inverted the block predicts -10,190 and rounds to -2. In field 1 a
strip of block row 1, blocks 75 to 89, moves by (0, -7) and the rest of the
picture stands still. At block 75 the candidates are (0, 0), the global (0,
-3), the temporal (0, -2) twice, and (0, 0) on the left and above, so only
the global one reaches -7 within the refinement's four lines. The mutant's
best candidate is then (0, 0), and the block gets (7, 2), the least SAD
within its reach.

The run checks field 0 with its model and the first 120 vectors of field 1,
and took 12.6 s in k2, because the model needs a whole field first. The
generator stops with an error unless some block among those 120 takes its
vector from the global candidate alone, with the prediction within 1/64
line of a boundary. Without the strip it does stop (``rounding: no block of
field 1 depends on the rounding of the global candidate``). The bench itself
did not change.

Hand mutants (k1)
-----------------

``scripts/hand_mutants.sh`` writes each survivor into a copy of its RTL file
with sed, naming the file, the line as it stands and the change, builds the
bench with the copy in place of the file and runs it. The tested mutant must
fail its run, each of the other five must pass every bench run of
``design.json``, and the RTL must pass every run used. k1 ran it with
``BUILD_DIR`` in a scratch folder and four threads:

.. code-block:: text

   hand_mutants: row_y_bit6, rtl/me_search.sv:1115: gl_y_q <= gl_row_y_q ^ 32'sd64;
   hand_mutants: left_edge_p1, rtl/me_ref_strip.sv:393: left_q[g][p]  <= (group_column[g] < ((g == 1 && p == 1) ? 11'sd0 : -11'(p)));
   hand_mutants: round_y_bit0, rtl/me_search.sv:1004: assign gl_round_y = ($signed({gl_y_q[31:1], 1'b1}) + 32'sd2048) >>> 12;
   hand_mutants: vec_read_flag, rtl/me_sram_512x32.sv:91: read_q <= 1'b1 | (macro_bist_men & bist_ren);
   hand_mutants: model_valid_early, rtl/me_fit.sv:295: SEND: begin model_valid <= 1'b1;
   hand_mutants: flip_any_state, rtl/me_solve.sv:366: flip <= result_valid && (group > DET) && acc[63];
   hand_mutants: RTL passes +test=case +case=rounding +blocks=120
   hand_mutants: RTL passes +test=workload +case=r1 +ring
   ...
   hand_mutants: row_y_bit6 caught by +test=case +case=rounding +blocks=120: ERROR at 8058000000 ns, clk cycle 966883: field 1 block 75 (bx 15, by 1): vector 91000207 (dx 7 dy 2 conf 0 gain 145), expected fffff900 (dx 0 dy -7 conf 255 gain 255)
   hand_mutants: left_edge_p1 passes +test=workload +case=r1 +ring, as its reason says
   ...
   hand_mutants: flip_any_state passes +test=handshake +case=flat, as its reason says
   HAND MUTANTS PASS (6 mutants)

The RTL passed all nine runs, and each of the five untested mutants passed
all nine as well, 45 runs in all. k1 took 10 minutes on the shared machine
for seven builds and 55 runs. The script was seen to fail once on a
bad table: in a scratch copy that marks 28 as caught by the rounding run, it
ends with ``round_y_bit0 NOT CAUGHT by +test=case +case=rounding
+blocks=120`` and ``HAND MUTANTS FAIL``.

Mutant check on the version-5 RTL (k2)
--------------------------------------

k2 ran ``signoff run signoff/motion_estimator.toml --only
bench,coverage,mutants`` with four cores on commit ``3139594`` and the new
case and run in the working tree:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 109 s
           note: the runs took 66 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 114 s
   PASS  mutants      2 of 2 items passed, 775 s
   figures: bench_block_cycles=451 bench_fit_cycles=10765 bench_bist_cycles=5253

The draw is that of k0, and the rounding run catches 29 with the line that
the hand mutant gave. 9, 28, 91, 102 and 108 survive for the reasons above.
Mutant 18 was set aside by rule, as in k0: ``rtl/me_clock_gate.sv:10``,
the test enable of ``u_search.g_lane[0].g_first.u_lane.u_diff_gate``
inverted at pin SCE of ``u_ref_strip.u_window_gate.u_cell``, which acts in
scan mode only.

.. list-table::
   :header-rows: 1

   * - Figure
     - k0
     - k2
   * - Whole draw caught
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
   * - Control draw caught
     - 17 of 20 (85%)
     - 17 of 20 (85%)
   * - Bench runs
     - 8
     - 9
   * - Their processor time
     - 54 s
     - 66 s
   * - Longest run
     - 21.4 s (workload)
     - 24.1 s (workload)
   * - Line and branch coverage
     - not run
     - 98.97% and 96.77%

Both runs shared the machine with layout builds, at a load of about 19 on
15 cores during k2, so the times of the old runs moved too (the workload
from 21.4 to 24.1 s, the held run from 12.1 to 9.6 s). The rounding run adds
about 12 s.

Not run
-------

Gate-level simulation, the port comparison against release 1.3 (``make
port-compare``, which now also runs the rounding run) and the four-state
simulator did not run with the new run. The reasons for the five survivors rest on reading and on the hand
mutants passing the bench, with no proof of equivalence.
