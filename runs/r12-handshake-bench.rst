Stream handshakes of revision 1.2 on the testbench (r11b, r11m, r12b1 to r12b5)
===============================================================================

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

Surviving mutants of the waiting flags (r12b5)
-----------------------------------------------

Four hand mutants of r12b4 survived. We looked at each again against the
rules of the interface document and asked whether any stimulus that keeps
the source rule can tell it from the design.

The flags not cleared by reset can be caught. While the function is held,
such flags follow the stream inputs with both ``ready`` low, so when both
first words wait on the bus through the end of a reset, the head flags are
already set in the first cycle after it and the field starts one cycle early.
The handshake run now ends with such a reset: both sources restart at word 0
from the sixth edge after ``rst_n`` falls, where the source rule is lifted,
and keep their first words through the end of the reset. The function leaves
reset at the fourth ``clk`` edge after ``rst_n`` rises (two synchronizer
stages, then the core and function reset registers), the flags see both
words at the fifth, and the field must start at the sixth. The run checks
that both ``ready`` are low at the first five edges and that the field
starts at the sixth. The check rests on that latency of four edges, which
the interface document does not yet give: it states the lifted window after
``rst_n`` falls, but not the edge at which the function leaves reset after it
rises.

The flags not cleared during a field cannot be caught at the ports. In the
last cycle of a field both ``ready`` are low, because every word of the field
has been taken before its last row was searched. Such flags load at that
edge what the streams offer, with both ``ready`` low, which is exactly what
the flags of the design load one edge later, in its first waiting cycle,
whose ``ready`` are also low. The mutant is therefore the design with its
field end one cycle earlier. The field end follows the end of the last
searched row, which no port shows. The nearest port event is the last vector
transfer, and the specification ties the field start to neither: the next
field may even start before that vector is taken, when the output is
stalled. On the workload run the mutant changed nothing at the ports but the
second field start, at cycle 922,366 instead of 922,367, with every vector and
model word and the figures unchanged. A check would need the specification
to fix the field end against a port event, which it does not.

The two terms of ``field_start`` are redundant:

* ``cur_valid``. A head flag is set only from a first word offered at the
  edge before, outside reset, in the waiting state. That word was not taken
  at that edge: a skip flag then would mean that the stream's previous word,
  with ``first`` low, was still on the bus, and both head flags then would
  have started the field. By the source rule the word is still offered, so
  ``cur_head_q`` outside reset and outside a field implies ``cur_valid``. The
  rule holds wherever the flags can be set, because the window in which it is
  lifted (from the sixth edge after ``rst_n`` falls, or 12 cycles after the
  Update-DR of BIST) lies within the function reset, which clears the flags.
  The same holds for ``ref_valid``. The mutant differs only for a source that
  withdraws a first word, which breaks the rule and which the bench's own
  check of its sources would report.
* ``!rst``. Without it a field can start only in the first cycle of a
  function reset, while the flags still hold what they loaded at the edge
  before. The reset takes priority at every register that this start loads
  with a reset (``in_field_q``, the strip counters, the hold valids, and the
  fit's own state). The registers without a reset that it also loads (the
  hold registers' line and slot fields, the fit's held settings and, in
  BIST, the ring's active settings) are read only after the next real field
  start has loaded them again. This holds for any stimulus.

The new check, each mutant applied to a scratch copy of the patched RTL and
the bench built as ``make bench-long`` builds it:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Bench r12b4
     - Bench r12b5
   * - Flags not cleared by reset (``if (in_field_q)``)
     - survives
     - caught (handshake)
   * - Flags not cleared during a field (``if (rst)``)
     - survives
     - survives, not visible at the ports
   * - ``cur_valid`` dropped from ``field_start``
     - survives
     - equivalent under the source rule
   * - ``!rst`` dropped from ``field_start``
     - survives
     - equivalent

.. code-block:: text

   build/bench +test=handshake +case=flat +period_ns=8.333     (flags not cleared by reset)
   ERROR at 512864000 ns, clk cycle 61539: cur_ready 1 ref_ready 1 at edge 5 after rst_n rose, with the flags still clear
   ERROR at 512872000 ns, clk cycle 61540: field started at edge 5 after rst_n rose, expected 6
   BENCH FAIL (2 errors)

The unchanged patched RTL passes the same run (field start 6 edges after
``rst_n`` rose), and so does the mutant of the flags during a field. r12b5
ran the whole bench on the final patches:

.. code-block:: text

   make rev12-bench REV12_BENCH_FLAGS="-j 6"     (r12b5)
   PASS  bench        13 of 13 items passed, 70 s
           note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 76 s
   PASS  mutants      2 of 2 items passed, 689 s
   figures: bench_block_cycles=451 bench_fit_cycles=10765 bench_bist_cycles=5253

.. list-table::
   :header-rows: 1

   * - Figure
     - r12b4
     - r12b5
   * - Processor time of the runs (s)
     - 43
     - 48
   * - Processor time of the handshake run (s)
     - 1
     - 1.2
   * - Lines, branches covered
     - 99.11%, 97.44%
     - 99.11%, 97.44%
   * - Mutants caught, whole draw
     - 29 of 30
     - 29 of 30
   * - Mutants caught, control draw
     - 18 of 20, one more proved equivalent
     - 18 of 20, one more proved equivalent

The survivors of the draw are again 26, 90 and 101. The new step adds about
16,000 simulated cycles to the handshake run. Most of the 5 s added to the
runs' time is in the long runs (the held, stress and workload runs took 10.2,
10.6 and 20.3 s), while the machine's load was about 6, so we take it as
load and not as the new step. The runs stay over the 40 s of the note, as
they were at r12b4.

Not checked: the mutants of ``field_start`` were not run again on the new
bench, because the new step does not bear on them, and the four-edge
latency of the reset release should be stated in the interface document,
beside the lifted window of the source rule, so that the check rests on the
specification and not on the RTL alone.
