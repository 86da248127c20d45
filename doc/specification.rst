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
   its global candidate needs the model.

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
