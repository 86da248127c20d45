Rasalgethi-ME specification
===========================

Rasalgethi-ME is the motion estimator of the 1080i standards converter. For
every 16x8 block of a decimated luma field it finds a motion vector against the
previous field, and once a field it fits an affine model of the camera pan to
those vectors. Vectors and model go to the interpolator. The block is one flat
level on IHP SG13G2 at 120 MHz, with 15 single-port SRAMs, full scan, memory
BIST and an IEEE 1149.1 TAP. Ports, word formats and registers are in the
interface document; this page defines the function exactly, so that the
reference model (``model/``) and the RTL give the same bits, and derives the
main sizes.

Picture
-------

A field after 2:1 decimation each way is 960 samples by 270 lines, 120 words
of 8 samples a line. Blocks are 16 samples by 8 lines, 60 across and 34 down,
2,040 a field. Block ``b = 60*by + bx`` has its top left sample at
``x0 = 16*bx``, ``y0 = 8*by``. The last block row has only 6 picture lines.

At 120 MHz a 59.94 Hz field lasts about 2.0 M cycles.

Search
------

Samples. With ``C`` the current field and ``P`` the previous one,

* ``cur(x, y) = C[min(y, 269)][x]``
* ``ref(x, y) = P[clamp(y, 0, 269)][clamp(x, 0, 959)]``

so lines below the picture repeat line 269, lines above it repeat line 0, and
columns outside it repeat the edge column.

Cost. For a block and a displacement ``(dx, dy)``::

    SAD(dx, dy) = sum over r in 0..7, c in 0..15 of
                  |cur(x0 + c, y0 + r) - ref(x0 + c + dx, y0 + r + dy)|

Candidates. Six, in this order. ``T`` is the previous field's vector store and
``V`` the current field's vectors found so far.

.. list-table::
   :header-rows: 1

   * - Index
     - Candidate
     - Zero vector instead when
   * - 0
     - ``(0, 0)``
     -
   * - 1
     - Global: the model's prediction, rounded (see below)
     - no model yet, or ``global_en`` is 0
   * - 2
     - Temporal: ``T[b]``
     - first field, or ``temporal_en`` is 0
   * - 3
     - Temporal below: ``T[b + 60]``
     - first field, ``temporal_en`` is 0, or ``by = 33``
   * - 4
     - Left: ``V[b - 1]``
     - ``bx = 0``
   * - 5
     - Above: ``V[b - 60]``
     - ``by = 0``

"First field" is the first field after a reset or a BIST run, and "no model
yet" holds until a fit has ended after such a start. Each candidate is clamped
to ``dx`` in -32 to +32 and ``dy`` in -4 to +4. The best candidate has the
least SAD; on equal SAD the lower index wins, so a flat picture keeps the zero
vector.

Refinement. Around the best candidate ``(cx, cy)`` the search tries all 153
positions ``(cx + i, cy + j)``, ``i`` in -8 to +8 and ``j`` in -4 to +4. The
result is the position with the least key ``(SAD, |i| + |j|, j, i)``, compared
in that order, so on equal SAD the position nearest the centre wins, then the
upper one, then the left one. The vector is therefore always within -40 to
+40 horizontally and -8 to +8 vertically, and it cannot drift from field to
field in a flat picture.

Output fields. ``best_sad`` is the SAD at the result and ``zero_sad`` that of
candidate 0 (so ``zero_sad >= best_sad``). The vector word holds ``dx``,
``dy``, ``confidence = 255 - min(255, best_sad >> 3)`` and
``gain = min(255, (zero_sad - best_sad) >> 4)``.

Global candidate. With ``u = bx - 30`` and ``v = by - 17``, and the last
model's six parameters in 12 fraction bits::

    px = a0 + a1*u + a2*v        py = b0 + b1*u + b2*v
    dx = (px + 2048) >> 12       dy = (py + 2048) >> 12      (arithmetic shift)

then clamped as every candidate.

Fit
---

The fit runs once a field, after the field's last vector has been written.

Histogram. During the field every vector with ``confidence >= conf_min`` adds
one to bin ``32*hy + hx``, where ``hx = (dx + 40) >> 2`` (0 to 20) and
``hy = (dy + 8) >> 1`` (0 to 8). After the field the peak bin is the one with
the greatest count, the lowest index on equal counts. Its centre is the seed::

    A0 = (8*hx - 77) * 2048        B0 = (4*hy - 15) * 2048

with all other parameters zero. If no vector reached ``conf_min`` the seed is
``A0 = B0 = 0`` and the seed count is 0.
The scan that finds the peak also clears every bin. After a reset or a BIST
run the histogram is cleared before the first field.

Passes. The fit makes ``fit_passes + 1`` passes (1 to 4), each over all 2,040
vectors in block order, starting from the seed model. In a pass, with the
previous model ``(a, b)``, a vector of confidence below ``conf_min`` has weight
0; otherwise::

    ex = dx*4096 - (a0 + a1*u + a2*v)
    ey = dy*4096 - (b0 + b1*u + b2*v)
    r  = (|ex| + |ey|) >> 12
    w  = 2 if r <= t_near, 1 if r <= t_far, else 0

and the pass sums, over all blocks, the twelve integers::

    S   = sum w        Su  = sum w*u      Sv  = sum w*v
    Suu = sum w*u*u    Suv = sum w*u*v    Svv = sum w*v*v
    X   = sum w*dx     Xu  = sum w*u*dx   Xv  = sum w*v*dx
    Y   = sum w*dy     Yu  = sum w*u*dy   Yv  = sum w*v*dy

The inlier count of a pass is the number of blocks with weight 2.

Solve. With ``N = [[S, Su, Sv], [Su, Suu, Suv], [Sv, Suv, Svv]]``, its
determinant ``det`` and adjugate ``adj`` (both exact integers), and
``nx = adj * [X, Xu, Xv]``, ``ny = adj * [Y, Yu, Yv]``::

    a_k = sat24(trunc(nx_k * 4096 / det))
    b_k = sat24(trunc(ny_k * 4096 / det))

``trunc`` rounds toward zero and ``sat24`` clamps to -2^23 to 2^23 - 1.

Singular case. If ``det < 2^24`` the solve is singular: the passes stop, and
the model is the last pass that solved, or the seed if none did. Status bit 3
is then set, and bit 4 when the seed is sent. This covers a field whose
usable vectors all lie in one block row or column (``det = 0``) and fields with
too few vectors to fit.

The model is sent on ``mdl_`` and becomes the global candidate's model from
the next field on, also when it is the seed. The status word's inlier count is
that of the last pass that ran, also when its solve was singular. A
determinant of exactly 2^24 solves. Where ``t_far`` is below ``t_near``, a
vector within ``t_near`` still has weight 2. The histogram and the fit use
the settings that were active during the field. The vector store is written in
every field, also while ``temporal_en`` is 0.

Field sequence
--------------

1. Both input streams start a field together (interface, Field start).
2. The reference strip takes lines -8 to 15 and the current strip block row 0.
3. Block rows 0 to 33 are searched in order. Before each later row the search
   waits while the reference strip takes the next 8 lines (960 words).
4. After the last vector is written, the fit scans the histogram, runs its
   passes and sends the model.
5. Block 0 of the next field is searched only when the fit has ended, because
   its global candidate needs the model. The fit ends when the last model word
   has been taken, so a stalled ``mdl_ready`` also holds the next field's
   search.

The first words of the next field are accepted once the last block row of the
field has been searched, so the strips load during the fit. Both ``ready``
outputs come from registers, so a field starts in the cycle after the block
has seen both first words. In release 1.1 the ``ready`` outputs were decoded
from the stream inputs and a field started one cycle earlier. The extra cycle
lies outside ``block_cycles`` and ``fit_cycles`` (see Throughput), which are
counted between a field's vector and model transfers.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
   * - ``u_ref_bank0..5``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - Reference strip, a ring of 24 lines
   * - ``u_cur_bank0..3``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - Current strip, two block rows of 8 lines
   * - ``u_vec_bank0..3``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - Vector store, 2,040 words
   * - ``u_hist_bank``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - Histogram, 512 bins

Reference strip. Line ``y`` of the window lives in ring slot ``y mod 24``.
Even slots are in banks 0 to 2 and odd slots in banks 3 to 5; word ``w`` of a
line is in bank ``w mod 3`` of its triple, at address
``40*(slot div 2) + (w div 3)``. Three consecutive words of one line are thus
in three different banks, and one line of each parity can be read in the same
cycle. Block row ``r`` searches lines ``8r-8`` to ``8r+15``. Lines above the
picture hold copies of line 0, and lines 270 to 279 copies of line 269, written
into their own slots, so that every window line has its own triple.

Current strip. Block row ``r`` uses bank pair ``r mod 2`` (banks 0 and 1, or 2
and 3); line ``8r + k`` is in bank ``2*(r mod 2) + (k mod 2)`` at address
``120*(k div 2) + w``. Lines 270 and 271 are copies of line 269. The search
reads line ``k`` and ``k+1`` of the row in one cycle.

Vector store. Block ``b`` is in bank ``b mod 4`` at address ``b div 4``. The
word has the vector format. The histogram bin's count is bits ``[11:0]`` of
its word.

Every SRAM output goes straight into a register at the macro. The slow corner
access is about 6.5 ns of the 8.333 ns cycle, so no logic may sit on that
path.

SRAM contents are undefined after reset and the design never reads a word
that it has not written since: the histogram is cleared, temporal candidates
and the model are unused in the first field, and the edge copies are written
before they are read.

Throughput
----------

A lane differences 8 samples (one current word) a cycle at its own offset, so
one position costs 16 cycles. With 8 lanes:

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
   * - Six candidates, two a round, one rotated by a row where both have the
       same line parity
     - 48
   * - Refinement, 153 positions, at most 23 rounds of 16
     - 368
   * - Decision and block changeover
     - at most 32
   * - Reference load, 960 words between block rows, over 60 blocks
     - 16
   * - Total
     - at most 464

Lane count. ``NUM_LANES`` may lie between 8 and 12, even. At 8 lanes the
first synthesis gave 36,521 cells (6,694 registers) and placement about
45,000 cells plus the 15 SRAMs, already well above the planned 31,000, and
the routed design about 50,000 after the clock tree, hold repair and the ECO.
Fewer lanes miss the 480-cycle limit (a 4-lane schedule takes about 750
cycles a block), and more lanes only add cells, so ``NUM_LANES`` is 8. At 8
lanes the testbench measures 451 cycles a block.

The figure ``block_cycles`` is the number of cycles from a field's first vector
transfer to its last, divided by 2,039 and rounded up, with full-rate inputs
and no output stall. The limit is 480. ``fit_cycles`` runs from the field's
last vector transfer to the last model word and must be at most 40,000.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``tck``
     - Held
   * - ``func``
     - 8.333 ns
     - 40 ns
     - 50 ns
     - ``scan_mode`` 0, ``scan_en`` 0, BIST off
   * - ``bist``
     - 8.333 ns
     - 40 ns
     - 50 ns
     - ``scan_mode`` 0, ``scan_en`` 0, BIST on
   * - ``shift``
     - 40 ns
     - 40 ns
     - 50 ns
     - ``scan_mode`` 1, ``scan_en`` 1
   * - ``capture``
     - 40 ns
     - 40 ns
     - 50 ns
     - ``scan_mode`` 1, ``scan_en`` 0

Uncertainty is 250 ps for setup and 50 ps for hold in every mode. In scan the
tester drives ``clk`` and ``ring_clk`` from one source, so they are timed
together there.

Each domain has its own reset, synchronized and applied synchronously. Only
the TAP controller resets asynchronously, from ``tap_trst_n``. The crossings
are all through two-stage synchronizers (``me_sync``):

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - ``rst_n``, ``ring_rst_n``
     - pin
     - ``clk``, ``ring_clk``
     - reset synchronizer
   * - ring reset
     - ``ring_clk``
     - ``clk``
     - level synchronizer
   * - update flag
     - ``ring_clk``
     - ``clk``
     - toggle synchronizer; the held word is qualified by it
   * - BIST run level
     - ``tck``
     - ``clk``
     - level synchronizer
   * - BIST done and fail flags
     - ``clk``
     - ``tck``
     - level synchronizers, read once done is set

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``me_intake``
     - Both input streams, field start, strip write scheduling, edge copies
   * - ``me_ref_strip``
     - Six reference banks, capture registers, two-line word assembly
   * - ``me_cur_strip``
     - Four current banks, an even and an odd line word a cycle
   * - ``me_sad_lane``
     - Eight absolute differences, adder tree, 16-cycle sum, running minimum
   * - ``me_search``
     - Candidates, round schedule, refinement, decision
   * - ``me_vec_store``
     - Four vector banks, in-place temporal update, fit reads
   * - ``me_hist``
     - Histogram read-modify-write, clear, peak scan
   * - ``me_fit``
     - Weights, products, 12 one-cycle accumulators, pass control
   * - ``me_solve``
     - Determinant, adjugate and six divisions, one shared multiplier
   * - ``me_out``
     - Vector and model streams
   * - ``me_ring``
     - Settings ring on ``ring_clk``, update into ``clk``
   * - ``me_tap``
     - TAP controller, IDCODE, BYPASS, BIST_RUN, BIST_STATUS
   * - ``me_idcode``
     - IDCODE bits 31 to 1 from a pair of kit tie cells each, so that the
       version and manufacturer code can change on metal alone
   * - ``me_mbist``
     - March C- on all 15 macros through their BIST ports
   * - ``me_pass``
     - Two register stages of the 136-bit pass-through bus
   * - ``me_scan_wrap``
     - Scan wrapper registers and kit multiplexers of the six handshake inputs
   * - ``me_scan_observe``
     - Observe registers on parity groups of the data pins that scan blocks
   * - ``me_sram_512x64``, ``me_sram_512x32``, ``me_clock_gate``, ``me_sync``
     - Wrappers of the macros, clock gate and synchronizer

.. _bist-timing:

Memory BIST
-----------

March C- runs on all 15 macros at once at 120 MHz through their BIST ports,
addresses 0 to 511, with all-zero and all-one words:
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0).
That is 10 operations a word, 5,120 in all. The datasheet forbids any access
one cycle before and one cycle after ``A_BIST_EN`` changes, so the controller
holds ``A_MEN`` and ``A_BIST_MEN`` low for two cycles around every change, at
entry, at the end and at an abort. A macro's fail flag is set when one of its
reads differs from the expected word.

Power recovery
--------------

Revision 1.3 keeps the function of release 1.2 and lowers its energy on the
workload. Two changes carry it. Units and register groups that hold for most
cycles sit behind clock gates, and a search read enables only the reference
banks whose words its lanes use. Every gate is an instance of
``me_clock_gate`` with ``scan_en`` on its test enable, so in shift every gate
is open, and every gated register stays an ordinary flip-flop on a scan
chain. A gate's enable is the OR of every condition under which a register
behind it can load, the unit's synchronous reset included, so the registers
load the same values at the same edges as in release 1.2. The few groups
that hold where release 1.2 loaded a value that nothing reads are named
below with the reason that no port can see it. No enable is formed from a
port of the block, apart from the static ``scan_mode`` on the observe
registers.

The gains below are estimates from the baseline's breakdown (power document,
section Function power) and the enable duties measured in simulation of the
workload run. The goal asks for 250,697 nJ less on the sign-off figure
(16.2 mW at the same cycles) and 295,065 nJ less on the own estimate
(19.0 mW).

.. list-table::
   :header-rows: 1

   * - Change
     - Registers or accesses
     - Sign-off figure (mW)
     - Own estimate (mW)
   * - Gates of the idle units
     - 1,765 registers of the fit and solver, histogram, BIST, output and
       observe registers
     - 8.4
     - 8.4
   * - Gates of the intake's streams
     - 222 registers, open in 3.8% of cycles
     - 1.0
     - 1.0
   * - Reference bank selection
     - 10,183,920 reads down to 6,752,920
     - about 27
     - 15.3
   * - Gates of the enable registers, strip stages and SAD lanes
     - 1,284 in the reference strip, 732 in the search and 840 in its lanes,
       100 in the current strip, 20 in the intake
     - 5.5 to 6.5
     - 5.5 to 6.5
   * - Total
     -
     - about 42
     - about 30

The sign-off figure credits the bank selection with more than it saves,
because it charges each bank by the product of its enable and read duties
(power document, section SRAM energy in the sign-off figure). The gates' own
clock power and the clock tree's leaves come on top and are measured only on
the routed database. Should a goal still be missed, the next lever is a
store of the current block in registers (12 to 14 mW on the own estimate).

The input registers of ``cur_data`` and ``ref_data`` (behind the intake's
stream gates) and the output registers of ``vec_`` and ``mdl_`` (behind
``u_out``'s gate) are port registers behind gates. Their clock must stay
within the port-register skew limit of the other port registers, and their
budgets are signed off on the routed database.


Reference bank selection
~~~~~~~~~~~~~~~~~~~~~~~~

A search read names, for each lane group ``g``, a ring slot of parity
``par[g]``, a base word ``W[g]`` (signed) and a fine offset ``fine[g]``. The
group reads words ``W``, ``W+1`` and ``W+2``, each clamped to 0..119, and word
``m`` of the three (``m`` = 0, 1, 2) lies in bank ``mod[g][m]``, the clamped
word mod 3, of the triple of parity ``par[g]``. The search always gives the
two groups lines of opposite parity (group B runs one row on when both
offsets have the same parity, and an idle group B reads one row on), so each
triple serves exactly one group. The triple of parity ``t`` serves the group
whose ``par`` is ``t``, as the bank addresses already assume, and an assertion
(``groups_apart``) checks it.

The lanes of a group take the samples at positions 0 to 10, which are columns
``8W + fine`` to ``8W + fine + 10``. A position left of the picture takes
byte 0 of word 0, a position right of it takes byte 7 of word 2, and any
other position takes byte ``fine + p`` of the three words, so word 2 only for
``fine >= 6``. A search read enables bank ``b`` of triple ``t`` when it holds
a word that the group's lanes take:

``search_sel[3t+b] = a_en_q and (mod[g][0] == b or mod[g][1] == b or
(fine[g] >= 6 and mod[g][2] == b))``, with ``g`` the group of parity ``t``.

The rule is exact at the level of banks. Word 2 is needed without
``fine >= 6`` only when a position lies right of the picture, which for
``fine < 6`` means ``W >= 119``, and then words 1 and 2 both clamp to 119 and
share a bank. Where the lanes leave word 0 or word 1 unused (``W <= -2`` and
``W >= 119``), all three words clamp into the bank that the lanes use. The
following table gives the banks of one group at the edges.

.. list-table::
   :header-rows: 1

   * - ``W``
     - Clamped words
     - Banks enabled, ``fine < 6``
     - Banks enabled, ``fine >= 6``
   * - -2 or less
     - 0, 0, 0
     - 0
     - 0
   * - -1
     - 0, 0, 1
     - 0
     - 0, 1
   * - 0 to 117
     - W, W+1, W+2
     - two
     - three
   * - 118
     - 118, 119, 119
     - 1, 2
     - 1, 2
   * - 119 or more
     - 119, 119, 119
     - 2
     - 2

Copy reads and line writes enable, address and load their banks as before.
A bank that a search read leaves off keeps its address register (it is not
loaded, so its address pins do not toggle), and the capture register in its
SRAM wrapper keeps the word of that bank's last read: a search read, a copy
read, a BIST read, or unknown before the first read. That word can reach only
word 2 of the group's window, with ``fine < 6`` and ``W`` from -1 to 117,
where no lane takes it.

On the workload the fine offsets are 0 or 4 in all but 320 of the 3,394,560
group reads, so a search read enables 3.98 banks on average (6 before; 4.5
if the offsets were uniform). The reference banks then read 6,752,920 times
instead of 10,183,920.

Clock gates of the idle units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This part answers the "Clock" line of the baseline's breakdown (power
document, section Function power, run s15). ``u_fit`` with ``u_solve`` draws
7.29 mW in 1,512 registers that toggle 0.0003 times a cycle. ``u_out``,
``u_hist``, ``u_mbist`` and the observe registers draw about 1.3 mW more.
Almost all of it is the clock power of registers that hold their value.
Each of these units gets one clock gate, an instance ``u_clock_gate`` of
``me_clock_gate`` inside the unit, with the top's ``scan_en`` on
``test_enable``. Every gated register stays an ordinary flip-flop on the
unit's gated clock ``gated_clk`` and stays on a scan chain.

Each enable is ``clock_enable``, the OR of every condition under which a
register of its group can load a new value, the unit's synchronous reset
included. The gated design therefore loads the same values at the same
edges as the baseline. The few registers for which that does not hold are
named below, with the reason that their value cannot reach a port. Every
enable comes from registers of the unit or its neighbours through a short
OR; none comes from a port other than the static ``scan_mode``.

``u_fit.u_clock_gate`` (1,492 flops)
....................................

Enable: ``rst | field_done | busy``. ``busy`` is high exactly when
``state != IDLE``: it is set with the move to ``SCAN`` and cleared with the
move to ``IDLE``. ``field_done`` is the search's register. ``u_solve`` takes
``gated_clk`` as its ``clk``. It leaves ``IDLE`` only on ``solve_start``,
and the fit waits in ``SOLVE`` for its ``done``, so it runs only while
``busy`` is high.

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Load condition
   * - ``state``, ``busy``, ``model_valid``, ``scan_start``, ``solve_start``,
       ``model_send``, ``fr_rd_en``, ``fr_rd_block``, ``pass``, ``solved``,
       ``singular_seen``
     - 26
     - ``rst``, ``IDLE`` with ``field_done``, any state but ``IDLE``; the
       one-cycle pulses are low in ``IDLE``
   * - ``conf_min``, ``t_near``, ``t_far``, ``fit_passes``
     - 18
     - ``IDLE`` with ``field_done``
   * - ``model_a0`` to ``model_b2``, ``seed_count``
     - 155
     - ``SCAN`` with ``scan_done``, ``coef_valid`` (solver in ``STORE``)
   * - ``read_q1``, ``read_q2``, ``vector_valid``, ``size_valid``,
       ``weight_valid``
     - 5
     - ``rst``, the read pipe (low in ``IDLE``)
   * - ``predict_x``, ``predict_y``, ``row_x``, ``row_y``, ``u_count``,
       ``v_count``
     - 133
     - ``PREPARE``, ``vector_valid``
   * - ``sum_s`` to ``sum_yv``, ``inliers``
     - 251
     - ``PREPARE``, ``weight_valid``
   * - ``start_x``, ``start_y``
     - 60
     - every cycle, from the model
   * - ``vector_q``, ``size_x``, ``size_y``, ``size_gate``, ``size_u``,
       ``size_v``, ``size_dx``, ``size_dy``, ``weight``, ``weight_u``,
       ``weight_v``, ``weight_dx``, ``weight_dy``, ``weight_uu`` to
       ``weight_vdy``
     - 230
     - every cycle, from ``fr_rd_data`` and the stage before
   * - ``u_solve``: sequencer 20; operand, multiplier and product stages
       124; accumulator and flags 66; cofactors, determinant and divider 404
     - 614
     - ``rst``, solver not in ``IDLE``; the free-running stages follow
       the solver's step and settle three edges after it stops
   * - Total behind the gate
     - 1,492
     -

Registers that do not load exactly as before, and why no port sees it:

* ``start_x`` and ``start_y`` follow the model. The model changes only
  while the gate is open, and at least the ``SEND`` state follows its last
  change, so both hold the right value when the gate closes. They are read
  only in ``PREPARE``, and the gate is open from ``SCAN`` on.
* ``vector_q`` follows ``fr_rd_data``, which moves with the search's
  temporal reads while the fit is idle, and the magnitude and weight stages
  follow it. In the gated design they hold instead. Their values reach the
  accumulators only through ``weight_valid``, and every value that is summed
  was loaded with the gate open.
* The solver's operand, multiplier and product stages follow its sequencer.
  A reset (``rst_n`` low for at least four cycles, interface document,
  section Clocks and resets) holds the gate open long enough for them to
  settle.

Free clock (20 bits): ``in_field``, ``next_started``, ``held_conf_min``,
``held_t_near``, ``held_t_far``, ``held_fit_passes``. They load on
``field_start``, which the intake forms within the cycle from ``cur_valid``
and ``ref_valid`` at the pins, and a port must not reach a gate's enable.

``u_hist.u_clock_gate`` (79 flops)
..................................

Enable: ``rst | upd_en | scan_start | pending | scan_request | port_men |
scan_done | (state != IDLE)``. ``upd_en`` (a result taken by the output)
stands for ``accepted``, of which it is a superset, so the enable's cone has
no comparator. ``port_wen`` is high only with ``port_men``. Reads are in
flight (``read_q1``, ``read_q2``) only outside ``IDLE``. After a count,
``port_men`` outlasts ``IDLE`` by one cycle; after a scan, ``scan_done``
does.

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
   * - ``state``, ``index``, ``scan_request``, ``port_men``, ``port_wen``,
       ``port_addr``, ``port_count``
     - 36
   * - ``pending``, ``pending_bin``
     - 10
   * - ``read_q1``, ``read_q2``
     - 2
   * - ``scan_done``, ``compare_bin``, ``peak_bin``, ``peak_count``
     - 31
   * - Total
     - 79

The gate is open during the clear after a reset (512 cycles), for about
seven cycles of each update (one update a block) and for the peak scan
(about 1,030 cycles a field). Every load is exact.

``u_mbist.u_clock_gate`` (55 flops)
...................................

Enable: ``core_rst | (state_q != IDLE) | (run_seen != run_level_q)``. The
run level's synchronizer ``u_sync_run`` (2 bits) stays on the free clock.
It takes the crossing from ``tap_tck``, and ``run_seen`` is its output.

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
   * - ``state_q``, ``guard_q``, ``run_level_q``, ``finish_q``
     - 7
   * - ``element_q``, ``count_q``, ``phase_q``
     - 13
   * - ``bist_en_q``, ``bist_men_q``, ``bist_wen_q``, ``bist_ren_q``,
       ``bist_addr_q``, ``bist_data_q``
     - 14
   * - ``check_q``, ``expect_q``
     - 4
   * - ``bist_active_q``, ``bist_done_q``, ``bist_fail_q``
     - 17
   * - Total
     - 55

In ``IDLE`` the only register that can change is ``run_level_q``, when the
synchronized level differs from it, and a start also needs that
difference. ``check_q``, ``expect_q`` and the wrappers' ``bist_mismatch``
settle within three cycles of the last operation, and ``EXIT`` lasts at
least five, so ``bist_fail_q`` takes every mismatch with the gate open. A
core reset lasts at least three edges, so ``check_q`` and the mismatches
clear while the reset holds the gate open.

``u_out.u_clock_gate`` (106 flops)
..................................

One gate serves both streams, so that all of the unit's port registers keep
one clock. Enable: ``rst | blk_valid | vec_valid | model_send | mdl_valid |
model_sent``. ``spare_valid`` is high only with ``vec_valid``, and each
``take`` signal only with its ``valid``.

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
   * - ``vec_valid``, ``spare_valid``, ``vec_first``, ``vec_data``,
       ``spare_data``, ``spare_first``
     - 68
   * - ``mdl_valid``, ``model_sent``, ``word``, ``mdl_first``, ``mdl_data``
     - 38
   * - Total
     - 106

In every cycle without a word, ``vec_data`` loads ``blk_vector``. With the
gate closed it holds instead, and the held value is the same. The search's
``res_vector_q`` loads only with ``res_valid_q``, or in the first cycle of
a reset, and the reset then keeps the gate open for the cycles that follow.
Every edge that lowers ``vec_valid`` also loads ``vec_data`` from
``blk_vector``. ``vec_first`` is low whenever ``vec_valid`` is low. The
ports therefore do not change. An assertion (``vec_data_held``) checks the
search's side of this in simulation. The gate is open about two cycles a
block and ten cycles a model.

The port registers of ``vec_`` and ``mdl_`` now sit behind the gate. Unless
the clock tree balances them with the others, their clock arrives later by
the gate's delay, so their output budgets must be timed on the routed
design.

Observe registers: ``u_cur_observe``, ``u_ref_observe``, ``u_pt_observe``
...........................................................................

``me_scan_observe`` gets a gate ``u_clock_gate`` and a reset input, which
the top connects to ``core_rst``. Enable: ``scan_mode | rst | (|parity_q)``.
In function ``parity_q`` loads 0. The gate therefore opens in scan (capture
through ``scan_mode``, shift through ``scan_en``) and, after scan, until the
parity left from it is cleared, one edge later. The reset clears an unknown
start. Without the ``|parity_q`` term, a parity captured while ``scan_mode``
was high would stay until the next reset, where it used to clear on the
first edge.

.. list-table::
   :header-rows: 1

   * - Instance
     - Bits
   * - ``u_cur_observe``
     - 8
   * - ``u_ref_observe``
     - 8
   * - ``u_pt_observe``
     - 17

Left on the free clock
......................

``u_vec_store`` has 8 registers, the bank of each read in two stages for
each port. They drew 0.031 mW in the baseline, which is below what a gate
pays for. The fit's 20 field-settings bits and the BIST run synchronizer
also stay on the free clock, for the reasons given above.

Expected gain
.............

In the workload run the gates are open in 0.90% (``u_fit``), 1.37%
(``u_hist``), 0.44% (``u_out``) and 0.003% (``u_mbist`` and the observe
registers) of its 1,858,595 cycles. The baseline's unit figures scaled by
the share of edges removed give about 7.1 mW in ``u_fit``, 0.37 in
``u_hist``, 0.29 in ``u_mbist``, 0.50 in ``u_out`` and 0.18 in the observe
registers: about 8.4 mW, or 130,000 nJ over the run. The seven gates' own
clock pins cost about as much as seven flops. The clock tree's leaves also
stop behind the gates. 1,765 of the 5,814 registers on the free clock move
behind gates, and the tree drew 13.63 mW, so a few mW more is likely. Only
the routed power check measures that part.

Clock gates of the reference strip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every gate is an ``me_clock_gate`` with ``scan_en`` on ``test_enable``. The
valid bits ``b_en_q`` to ``e_en_q`` are new one-bit registers with the unit's
reset that follow ``a_en_q``, so each stage of the read pipeline has the valid
bit of the read that it holds. Instance names are below ``u_ref_strip``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Registers
     - Flops
   * - ``g_addr[j].u_addr_gate``, j = 0..5
     - ``write_sel[j] | copy_sel[j] | search_sel[j]``
     - ``g_addr[j].addr_q``
     - 9 each, 54
   * - ``u_din_gate``
     - ``|write_sel``
     - ``din_q``
     - 64
   * - ``u_request_gate``
     - ``rd_en``
     - ``w_slot_q``, ``w_word_q``, ``w_fine_q``
     - 32
   * - ``u_word_gate``
     - ``w_en_q``
     - ``a_par_q``, ``a_slot2_q``, ``a_div_q``, ``a_mod_q``, ``a_word_q``,
       ``a_fine_q``
     - 80
   * - ``u_select_b_gate``, ``u_select_c_gate``, ``u_select_d_gate``
     - ``a_en_q``, ``b_en_q``, ``c_en_q``
     - ``b_*``, ``c_*``, ``d_*`` (``par``, ``word``, ``fine``, ``mod``)
     - 36 each, 108
   * - ``u_window_gate``
     - ``d_en_q``
     - ``window_low_q`` (words 0 and 1 of both groups), ``fine_q``,
       ``left_q``, ``right_q``
     - 306
   * - ``g_window_top[g].u_window_top_gate``, g = 0, 1
     - ``d_en_q & (d_fine_q[g] >= 6 | group_column[g] > 949)``
     - ``g_window_top[g].window_top_q`` (word 2)
     - 64 each, 128
   * - ``g_lane[g].u_lane_gate``, g = 0, 1
     - ``e_en_q``
     - ``g_lane[g].lane_ref_q``, the group's four lanes
     - 256 each, 512

The 17 gates hold 1,284 of the unit's 1,334 flops. The address and data gates
are cycle-exact: each enable is the OR of every load condition, and the
registers have no reset. The request, select, window and lane registers used
to load in every cycle and now hold when their stage carries no search read.
This changes ``lane_ref`` only in cycles outside a round. Every round is 16
consecutive reads framed by ``lane_tag``, and a SAD lane starts its sum on the
round's first tag and keeps it on its last, so no port can see the change.
Word 2 of a group's window loads only when a lane can take it: from
``fine >= 6`` on, or where a position lies right of the picture
(``8W + fine + 10 > 959``).

The tag registers (``w_tag_q`` to ``lane_tag_q``) and valid bits (``w_en_q``
to ``e_en_q``), 20 flops, the bank enables (``men_q``, ``wen_q``, ``ren_q``),
18 flops, and the copy read-back (``copy_valid_q``, ``copy_mod_q``,
``copy_odd_q``), 12 flops, stay on the free clock. The tags, valid bits and
bank enables have a synchronous reset and must load a zero in the cycle after
their request ends. The copy read-back is too small for a gate. None of the
gated registers has a reset, so no enable needs the reset term.

On the workload the valid bits are high in 91.3% of the cycles, the address
gates in 61% and the data gate in 3.6%, and each word 2 gate in 0.3%.

Clock gates of the search, the intake and the current strip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This part answers two lines of the power document, section Causes, ranked:
"Idle units clocked every cycle" for the intake (step A) and "Registers
that hold, in units that work" for the search, the rest of the intake and
the current strip (step B), with "Data that toggles unused" for the SAD
lanes. Every gate is an instance of ``me_clock_gate`` with the top's
``scan_en`` on ``test_enable``. ``u_search``, ``u_intake`` and
``u_cur_strip`` gain a ``scan_en`` input, and the search passes it on to
its lanes. Every gated register stays an ordinary flip-flop on a scan
chain.

Rule. A gate's enable is the OR of every condition under which a register
behind it can load, with the unit's reset ``rst`` wherever a register behind
it has a synchronous reset. Where the enable is wider than a register's own
load condition, the register keeps its condition in the RTL; where they are
equal, the condition moves into the gate. Block cycles stay at 451. Two
groups are gated on a rule that leaves register values, but no port,
different from release 1.2 (``u_f1_gate`` only right after a one-cycle
reset, and the lanes); the reason stands with each.

Enables come from registers through short cones: ``rst`` is the registered
``func_rst``; ``row_ready``, ``search_hold``, ``rc_valid`` and ``lane_tag``
come from registers of other units. No enable reads a port of the block,
and none reads a wide compare: ``u_ref_best_gate`` opens on every refinement
sum, not only on a better one, and ``prep_window`` stands for
``prep_start`` in the enables. In synthesis the deepest cone of these gates
is 10 cells, against 13 for the vector store's gates of release 1.2.

The duty is the share of the 1,858,596 cycles of the workload run
(``+test=workload +case=r1 +ring``) in which the gate is open, counted in
simulation; the flop counts are those of synthesis.

Step A: the intake's stream gates
.................................

The intake is in a field in 99.66% of the workload, and it takes a word of
each stream only when the strip has room: 3.49% of the cycles for each
stream, because the sources run at full rate and the search sets the pace.
``cur_load`` and ``ref_load`` are the ready terms made from registers
alone, the data holds' load conditions of release 1.2, which cover every
transfer:

- ``cur_load = !in_field_q || (cur_permit_q && !cur_busy)``
- ``ref_load = !in_field_q || (ref_permit_q && !ref_busy)``
- ``copy_row_end = cp_state_q == COPY_WRITE && cp_step_q == 3 && cp_w_q == 119``

.. list-table::
   :header-rows: 1
   :widths: 18 36 36 10

   * - Gate
     - Enable
     - Registers (bits)
     - Duty
   * - ``u_cur_data_gate``
     - ``cur_load``
     - ``ch_data_q`` 64
     - 3.83%
   * - ``u_cur_pos_gate``
     - ``rst || field_end || cur_load || (ch_valid_q && ch_row_end_q)``
     - ``ch_pair_q`` 1, ``ch_k_q`` 3, ``ch_w_q`` 7, ``ch_bottom_q`` 1,
       ``ch_row_end_q`` 1, ``cur_row_q`` 6, ``cur_k_q`` 3, ``cur_w_q`` 7,
       ``cur_all_q`` 1, ``cur_rows_ready_q`` 6: 36
     - 3.84%
   * - ``u_ref_data_gate``
     - ``cp_state_q == COPY_WAIT ? rc_valid : ref_load``
     - ``rh_data_q`` 64
     - 3.83%
   * - ``u_ref_pos_gate``
     - ``rst || field_end || ref_load || (rh_valid_q && rh_row_end_q)
       || copy_row_end``
     - ``rh_slot_q`` 5, ``rh_div_q`` 6, ``rh_mod_q`` 2, ``rh_row_end_q`` 1,
       ``rh_kind_q`` 2, ``ref_line_q`` 9, ``ref_slot_q`` 5, ``ref_w_q`` 7,
       ``ref_div_q`` 6, ``ref_mod_q`` 2, ``ref_load_q`` 6, ``ref_all_q`` 1,
       ``ref_rows_ready_q`` 6: 58
     - 3.83%

Step B
......

Intake, the rest: the read-back of line 269 works only in the last row.

.. list-table::
   :header-rows: 1
   :widths: 18 36 36 10

   * - Gate
     - Enable
     - Registers (bits)
     - Duty
   * - ``u_copy_gate``
     - ``rst || field_end || (cp_state_q == COPY_IDLE ? copy_go :
       cp_state_q != COPY_DONE)``, ``copy_go`` the IDLE state's start
       condition (``ref_load_q``, ``rows_done_q``, ``rh_valid_q``)
     - ``cp_state_q`` 3, ``cp_w_q`` 7, ``cp_div_q`` 6, ``cp_mod_q`` 2,
       ``cp_step_q`` 2: 20
     - 0.12%

Current strip (``write_sel``, ``read_sel`` as in the current strip RTL; both
banks of a pair are read together):

.. list-table::
   :header-rows: 1
   :widths: 18 36 36 10

   * - Gate
     - Enable
     - Registers (bits)
     - Duty
   * - ``u_din_gate``
     - ``|write_sel``
     - ``din_q`` 64
     - 3.50%
   * - ``g_pair[p].u_addr_gate``, p = 0, 1
     - ``write_sel[2p] || write_sel[2p+1] || read_sel[2p]``
     - ``g_pair[p].addr_q[0]``, ``g_pair[p].addr_q[1]`` (banks 2p,
       2p+1): 18 each
     - 47.4%

Search (``launch``, ``sad_valid``, ``decide_go``, ``prep_start`` as in
the search RTL; ``prep_window = state_q == ST_IDLE || decide_go`` holds
every ``prep_start``):

.. list-table::
   :header-rows: 1
   :widths: 18 36 36 10

   * - Gate
     - Enable
     - Registers (bits)
     - Duty
   * - ``u_sched_gate``
     - ``rst || launch || prep_window || state_q == ST_ROW_END``
     - ``cand_round_q`` 2, ``ref_round_q`` 5, ``drain_q`` 4, ``blk_q`` 11,
       ``bx_q`` 6, ``by_q`` 6, ``base_slot_q`` 5: 39
     - 7.07%
   * - ``u_iss_gate``
     - ``launch``
     - ``iss_dx_q`` 14, ``iss_dy_q`` 10, ``iss_rot_q`` 1, ``iss_bx_q`` 6,
       ``iss_base_q`` 5, ``iss_pair_q`` 1: 37
     - 5.71%
   * - ``u_queue_gate``
     - ``launch || sad_valid``
     - ``queue_q[0]``, ``queue_q[1]``: 106 (synthesis keeps 53 of the 55
       entry bits)
     - 11.42%
   * - ``u_entry_gate``
     - ``sad_valid``
     - ``fold_entry_q`` 53
     - 5.71%
   * - ``u_f1_gate``
     - ``rst || sad_valid || fold_active_q``
     - ``f1_refine_q`` 1, ``f1_last_q`` 1, ``f1_first_q`` 1,
       ``f1_index_q`` 3, ``f1_sad_q`` 15, ``f1_dx_q`` 7, ``f1_dy_q`` 4,
       ``f1_i_q`` 5, ``f1_j_q`` 4, ``f1_dist_q`` 4: 45
     - 49.39%
   * - ``u_cand_best_gate``
     - ``f1_valid_q && !f1_refine_q``
     - ``zero_sad_q`` 15, ``cand_best_sad_q`` 15, ``cand_best_dx_q`` 7,
       ``cand_best_dy_q`` 4: 41
     - 1.32%
   * - ``u_ref_best_gate``
     - ``f1_valid_q && f1_refine_q``
     - ``ref_best_key_q`` 28, ``ref_best_i_q`` 5, ``ref_best_j_q`` 4: 37
     - 33.59%
   * - ``u_decide_gate``
     - ``decide_go``
     - ``ref_cx_q`` 7, ``ref_cy_q`` 4, ``ref_zero_q`` 15, ``ref_blk_q`` 11,
       ``ref_bx_q`` 6: 43
     - 0.22%
   * - ``u_result_gate``
     - ``ref_done_q``
     - ``res_index_q`` 11, ``res_vector_q`` 32: 43
     - 0.22%
   * - ``u_cand_gate``
     - ``prep_window || read_flight_q[1] || ref_done_q || gl_state_q == GL_ROUND``
     - ``cand_dx_q`` 6 x 7, ``cand_dy_q`` 6 x 4, ``prep_blk_q`` 11: 77
     - 2.03%
   * - ``u_global_gate``
     - ``rst || prep_window || gl_state_q != GL_IDLE``
     - ``gl_state_q`` 3, ``gl_step_q`` 3, ``gl_last_q`` 3, ``global_ok_q`` 1,
       ``gl_subtract_q`` 1, ``gl_term_x_q``, ``gl_term_y_q`` 64,
       ``gl_x_q``, ``gl_y_q`` 64, ``gl_carry_x_q``, ``gl_carry_y_q`` 2,
       ``gl_row_x_q``, ``gl_row_y_q`` 64: 205
     - 2.15%

``u_f1_gate``: in release 1.2 the f1 registers load in every cycle, but
their inputs (``fold_entry_q``, ``fold_e_q`` and the lanes' sums) change
only at an edge with ``sad_valid``, ``fold_active_q`` or ``rst``, and the
enable is high in the cycle after each of these (for a reset of at least
two cycles), so the registers hold what they would load. Whatever the
reset, every reader of them is qualified by ``f1_valid_q`` or
``f1_done_q``, which only an edge with ``fold_active_q`` sets.

SAD lanes (``me_sad_lane``, eight instances, with the inputs ``scan_en``
and ``lane_on``). A lane works in a round when the fold reads its sum:
lane ``l`` of group A when ``l < count_a``, lane ``l`` of group B when
``l - 4 < count_b``, of the round's fold entry; in a candidate round, whose
counts are 1, these are lanes 0 and 4. A round reaches the lanes 9 cycles
after its launch, and the next launch is at least 16 cycles later, so at
``lane_tag[0]`` the round that starts is the newest entry of the fold queue
(``queue_q[1]`` when ``queue_count_q == 2``, else ``queue_q[0]``); the
simulation assertion ``lane_on_in_time`` checks this. In a lane, ``on_q``
takes ``lane_on`` at ``round_start`` and clears after ``round_end``;
``en_0 = (round_start && lane_on) || on_q``, and ``en_1_q``, ``en_2_q``
follow it one and two cycles later.

.. list-table::
   :header-rows: 1
   :widths: 18 36 36 10

   * - Gate (each lane)
     - Enable
     - Registers (bits)
     - Duty (lane 0, 4, others)
   * - ``u_diff_gate``
     - ``en_0``
     - ``diff_q`` 8 x 8: 64
     - 91.5%, 88.2%, 64.3%
   * - ``u_sum_gate``
     - ``en_1_q || en_2_q``
     - ``sum_q`` 11, ``acc_q`` 15, ``sad_q`` 15: 41
     - 91.3%, 87.8%, 63.2%

A working lane loads its three stages in exactly the cycles in which
release 1.2 loads the values that reach ``sad_q`` (the 16 words, their 16
sums, the 16 accumulations). Outside these cycles no stage is read, since
each round restarts ``acc_q`` at ``start_2_q``. An idle lane's ``sad_q``
keeps an old sum, which the fold does not read (a refinement lane at or
beyond its group's count, and every lane but the first of each group in a
candidate round). The markers stay on the free clock, since lane 0 drives
``sad_valid``.

Free clock
..........

Ungated stay: registers that load in nearly every working cycle
(``iss_t_q``, ``iss_active_q``, the read requests ``ref_rd_*`` and
``cur_rd_*``, the current words ``lane_cur_a_q``, ``lane_cur_b_q``, the
strip's read pipeline and its outputs ``cur_a``, ``cur_b``, since a round
runs in 91% of the cycles), the lanes' markers with ``on_q``, ``en_1_q``,
``en_2_q``, the strip's bank requests, and flags and counters of fewer than
8 bits with enables of their own: in the search ``state_q``,
``chunk_row_q``/``chunk_col_q``, ``fold_e_q``, ``read_pending_q``, the
``*_ok_q``, ``*_done_q`` and ``*_busy_q`` flags (31 of the 832 enable
registers of release 1.2), in the intake ``in_field_q``, the hold valids
and steps, the waiting flags, permits, ``rows_done_q``, ``rc_div3``,
``rc_mod3`` (7 of its 249).
