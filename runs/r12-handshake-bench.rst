Stream handshakes of revision 1.2 on the testbench (r11b, r11m, r12b1 to r12b4)
================================================================================

Revision 1.2 takes both stream ``ready`` outputs from registers. The RTL and
testbench changes are the patches ``eco/rev12/rtl.patch``,
``eco/rev12/tb.patch`` and ``eco/rev12/design.patch``, which ``make
rev12-src`` applies to a copy under ``build/rev12/src``. These runs check the
new handshake on the bench, show what the new bench does on the 1.1 RTL, and
keep the 1.1 bench passing on the frozen RTL.

The loop source on 1.1
----------------------

The new bench has a source mode that offers a new word on one stream only in
a cycle in which the other stream's ``ready`` is low, decided in that same
cycle. We applied that mode alone (the ``cur_valid`` and ``ref_valid`` wires
of the patch and a scratch ``+loop`` plusarg) to a scratch copy of the 1.1
bench and ran it on the 1.1 RTL with ``+test=case +case=r7 +blocks=240``.
The simulator found the loop when it built the bench:

.. code-block:: text

   %Warning-UNOPTFLAT: ...: Signal unoptimizable: Circular combinational logic: 'me_tb.dut.u_stream_wrap.__Vcellout__g_select[3].u_select__X'
                       d/rtl/me_intake.sv:147:17:      Example path: ASSIGNW
                       d/tb/me_tb.sv:141:8:      Example path: me_tb.cur_ready
                       d/tb/me_tb.sv:150:8:      Example path: me_tb.ref_valid

Without the mode the run passes. With ``cur_valid`` from ``ref_ready``, and
again with ``ref_valid`` from ``cur_ready``, it stops before the first
vector:

.. code-block:: text

   %Error-DIDNOTCONVERGE: d/tb/me_tb.sv:124: Active region did not converge after '--converge-limit' of 100 tries
   Aborting...

While both first words are offered, the 1.1 decode makes ``ref_ready`` equal
``cur_valid``, and the source makes ``cur_valid`` the inverse of
``ref_ready``, so the loop oscillates. On the chip this is the loop that the
1.1 interface document warned of. The 1.2 bench of r12b1, built on the 1.1
RTL, fails every run at cycle 54 on its waiting-state check (``cur_ready high
while waiting, with neither a word to drop nor both first words offered one
cycle before``), because 1.1 raises both readys for words that nobody
offered. With that check switched off in a further scratch copy, the
handshake run fails on the first toggle between edges (``cur_ready 1
ref_ready 0 changed 1.250 ns after the clk edge``) and then stops on the
same loop.

On the 1.2 RTL the simulator reports no circular logic, and the handshake
run passes with both loop modes, the inputs toggled after every edge and
first words that wait, first words together, either stream 25 words behind,
both behind, either stream idle with ``first`` high, and a core reset while
words are being dropped. Each field starts one cycle after both first words
were offered.

The 1.1 timing in the bench
---------------------------

The ring run starts field 0 on the sixth ``clk`` edge after the third ring
update, to hold the older settings on the edge of the copy (mutant 11 of
b3). With the block taking both first words a cycle after it sees them, the
sources now go out after the fourth edge instead of the fifth, and the run
still checks that the start falls on the sixth. The IDCODE that the BIST and
resets runs read is now 0x34D45001. ``stop_sources`` no longer drops the
words on the bus, which would break the source rule in mid-field; a BIST run
withdraws them once it holds the function.

Mutants
-------

The sign-off draw of r12b1 put one mutant into the new logic, ``!ref_first``
stuck at 0 in ``ref_skip_q`` (5), which the handshake run caught. Because one
draw says little about ten new lines, we also wrote eleven mutants of the new
logic by hand into scratch copies of the patched RTL and ran the bench runs
on each until one failed:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - ``!cur_ready`` dropped from ``cur_skip_q``
     - caught (handshake, waiting-state check)
   * - ``!ref_first`` dropped from ``ref_skip_q``
     - caught (handshake, waiting-state check)
   * - ``cur_ready`` without ``ref_head_q``
     - caught (handshake, waiting-state check)
   * - ``ref_head_q`` set by ``ref_valid`` alone
     - caught (handshake, waiting-state check)
   * - ``!in_field_q`` dropped from ``field_start``
     - caught (bist, ``vector ffff0008 (dx 8 ...), expected 00ff0000``)
   * - ``cur_head_q`` set by ``cur_first`` alone, and ``ref_head_q`` by
       ``ref_first`` alone
     - survived the bench of r12b1, whose sources held ``first`` low with
       ``valid``; caught by the handshake run of the final bench
   * - ``cur_valid`` dropped from ``field_start``
     - survives; by our reading, both head flags set means that both words
       are still on the bus, by the source rule
   * - ``!rst`` dropped from ``field_start``
     - survives; by our reading, reset takes priority at every register that
       ``field_start`` loads
   * - flags not cleared by reset, or not cleared during a field
     - survive: each moves a field start one cycle against the end of a
       reset or of a field, which the pins do not show

For the two head mutants the sources now show the next word's ``first`` while
``valid`` is low, and the handshake run holds each stream idle for 7 cycles
with ``first`` high while the other offers its first word. The block must
ignore ``first`` without ``valid``; with either mutant it raises ``ready``
early and the waiting-state check fails.

Results
-------

r11b ran the 1.1 configuration on the frozen RTL and the unchanged bench,
r12b1 the first patches and r12b2 the final bench. r12b4 repeated r12b2 on
the final patches, whose bench README alone had changed since:

.. code-block:: text

   signoff run signoff/motion_estimator.toml --only lock,design,bench --out /var/cache/rasalgethi/h12_bench11
   PASS  bench        12 of 12 items passed, 48 s
   figures: bench_block_cycles=451 bench_fit_cycles=10765 bench_bist_cycles=5253

   make rev12-bench REV12_BENCH_FLAGS="-j 6"     (r12b4)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        13 of 13 items passed, 70 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 83 s
   PASS  mutants      2 of 2 items passed, 542 s
   figures: bench_block_cycles=451 bench_fit_cycles=10765 bench_bist_cycles=5253

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1, r11b
     - 1.2, r12b1
     - 1.2, r12b2
     - 1.2, r12b4
   * - Bench runs
     - 7, all pass
     - 8, all pass
     - 8, all pass
     - 8, all pass
   * - ``block_cycles``, ``fit_cycles``, ``bist_cycles``
     - 451, 10,765, 5,253
     - 451, 10,765, 5,253
     - 451, 10,765, 5,253
     - 451, 10,765, 5,253
   * - Processor time of the runs (s)
     - 41
     - 46
     - 46
     - 43
   * - Lines, branches covered
     - not run
     - 99.11%, 97.44%
     - 99.11%, 97.44%
     - 99.11%, 97.44%
   * - Mutants caught, whole draw
     - not run
     - 29 of 30
     - 29 of 30
     - 29 of 30
   * - Mutants caught, control draw
     - not run
     - 18 of 20, one more proved equivalent
     - 18 of 20, one more proved equivalent
     - 18 of 20, one more proved equivalent

The throughput figures are unchanged, because they are counted between a
field's vector and model transfers, and a field starts one cycle later. The
processor times were taken on the shared machine while other jobs ran. The
survivors of r12b1, r12b2 and r12b4 are those of b3 (26, 90 and 101 here;
25, 90 and 101 there). The handshake run takes 1 s.

Another draw of mutants (``--seed 2``) fails on both releases. r12b3 ran it
on the final patches and r11m on the 1.1 RTL and bench:

.. code-block:: text

   make rev12-bench REV12_BENCH_FLAGS="-j 6 --seed 2"     (r12b3)
   signoff run signoff/motion_estimator.toml -j 6 --seed 2 --only mutants     (r11m)

   r12b3  FAIL  mutants      1 of 2 items passed, 836 s
                fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   r11m   FAIL  mutants      1 of 2 items passed, 840 s
                fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)

Control passes on both at 16 of 20. The survivors of r12b3 (3, 7, 8, 13 and
26 in the whole draw; 94, 101, 107 and 110 in control) all lie in logic that
1.1 already had: the output registers of ``me_out``, the copy select of the
reference strip, the BIST enables of the SRAM wrappers, the reference permit
of ``me_intake``, and the fit and the solver. r11m keeps the same ones and one
more, ``pin[3]`` (``ref_valid``) stuck at 1 at the scan wrapper's observe
register (16), which the BIST run of the 1.2 bench catches. No mutant of that draw fell in
the new lines. These survivors are not answered here.

The scratch runs on the 1.1 RTL and the hand mutants were built with the
simulator's own command, as ``make bench-long`` builds the bench, and each run
was started as the sign-off command starts it, for example::

    build/bench +test=case +case=r7 +blocks=240 +loop=1 +period_ns=8.333
    build/bench +test=handshake +case=flat +period_ns=8.333

Not checked: gate-level runs of the new bench and its four-state runs,
which wait for the netlists of the change. The lock check of the 1.2
configuration has no limits item (``0 locked limits files of this name are
not included`` appears only for the 1.1 name), so that the configuration
includes the locked limits rests on its ``include`` line alone.
