Rasalgethi-ME interface
=======================

This page gives what can be seen at the ports of ``motion_estimator`` and in
its programmable registers. It is the reference for the testbench and for the
chip integration, and every number that a check needs stands here once. The
function behind the ports (search, fit and solve) is defined in the
specification.

Revision 1.4 keeps the ports of release 1.3 cycle for cycle but for three
changes: its IDCODE version (5), which shows only through the TAP; the BIST
run level, which rises on the falling TCK edge in Update-DR, half a TCK
period earlier than in 1.3 (see BIST run); and the first field start after a
core reset that a ring update meets, which waits for the update's copy (see
Settings ring). The port comparison of the bench runs against the RTL of
release 1.3, with that RTL's IDCODE set to version 5 (``make
port-compare``), finds no difference but in the runs that show the last two
and in the scan run, where the simulation of 1.3 stops on its assertions.
Release 1.3 kept every port of release 1.2 cycle for cycle, with version 4.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 120 MHz (8.333 ns) in function and BIST, 25 MHz in scan.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin. It is synchronized
       into ``clk`` and applied synchronously. Hold it low for at least 4
       ``clk`` cycles. The function leaves reset at the fourth ``clk`` edge
       after ``rst_n`` rises (two synchronizer stages, then the core and
       function reset registers), so the first edge at which a stream word
       can be taken is the sixth, and the two first words of a field wait
       up to the tenth when a ring update meets the end of the reset (see
       Settings ring).
   * - ``ring_clk``
     - in
     - Settings ring clock, 25 MHz (40 ns).
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, synchronized into ``ring_clk``. Hold it low
       for at least 4 ``ring_clk`` cycles.
   * - ``tap_tck``
     - in
     - IEEE 1149.1 test clock, 20 MHz (50 ns).
   * - ``tap_trst_n``
     - in
     - TAP reset, active low. It resets the TAP controller asynchronously.

The three clocks are asynchronous to each other in function.

Luma input streams (west)
-------------------------

Two identical valid/ready streams carry the current field (``cur_``) and the
previous field (``ref_``). A word moves on a rising ``clk`` edge where
``valid`` and ``ready`` are both high.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``cur_valid``, ``ref_valid``
     - in
     - The frame store offers a word.
   * - ``cur_ready``, ``ref_ready``
     - out
     - The block takes the word. Low during reset and BIST.
   * - ``cur_first``, ``ref_first``
     - in
     - High with word 0 of a field.
   * - ``cur_data[63:0]``, ``ref_data[63:0]``
     - in
     - Eight luma samples. Sample ``i`` of the word (column ``8w+i``) is
       ``data[8i+7:8i]``, unsigned.

A field is 270 lines of 960 samples, sent in raster order as 120 words a line,
32,400 words in all. ``first`` is looked at only while the block waits for a
field, and only with ``valid`` high. Within a field the block counts words and
ignores ``first``.

Source rule. On both input streams, once ``valid`` is high, the word and
``first`` must stay unchanged until the word is taken. The block relies on it
while it waits for a field, because it decides to take a word one cycle after
it has seen it. Only a reset or a BIST run lifts the rule, while the function
is held. From the sixth ``clk`` edge after ``rst_n`` falls until it rises, a
source may withdraw or change its word. A BIST run ends on its own, unseen
by the sources, so it lifts the rule only for the word that a source had on
the bus when the run started, which the source may withdraw from 12 ``clk``
cycles after the falling TCK edge in Update-DR that starts BIST. A word
offered after that must be held until it is taken, as in function.

Both ``ready`` outputs come from registers in every state. No input port
reaches ``cur_ready`` or ``ref_ready`` within a cycle, so a frame-store
controller may derive the ``valid``, ``first`` or data of one stream from the
other stream's ``ready`` in the same cycle. A stream's ``valid`` must never
wait for a ``ready``, its own or the other stream's: while the block waits
for a field, ``ready`` rises only after a word has been offered, and both
``ready`` outputs stay low until both first words have been offered, so such
a source would never start a field.

Field start. While the block waits for a field, it keeps two flags for each
stream, set at each rising edge from what the stream offers then:

.. list-table::
   :header-rows: 1

   * - Flag
     - Set at an edge where the stream offers
     - Effect in the next cycle
   * - skip
     - a word with ``first`` low that is not taken
     - ``ready`` of that stream is high, so the word is taken and dropped
   * - head
     - a word with ``first`` high
     - with the other stream's head flag also set, both ``ready`` outputs are
       high and the field starts with both first words

A word with ``first`` low is thus dropped in the cycle after it was first
offered, one every two cycles at most. A word with ``first`` high waits with
``ready`` low until the other stream also offers its first word. In the cycle
after the edge at which both first words are offered, both ``ready`` outputs
are high, both words are taken together and the field starts. The flags are
cleared by reset, while a BIST run holds the function, and during a field. The
two streams therefore always start a field together, also after a reset or a
BIST run in which one stream had gone further than the other.

For example, let ``ref_`` offer its first word from edge 1 after a reset,
while ``cur_`` still has two words of its old field. The block takes and drops
those words at edges 2 and 4, ``cur_`` offers its first word at edge 5, and
both first words are taken at edge 6.

Note that release 1.1 decoded each ``ready`` while waiting in the same cycle
from the other stream's ``valid`` and ``first``
(``cur_ready = !cur_first || (ref_valid && ref_first)``, and ``ref_ready``
likewise), and took both first words in the cycle in which both were
offered, one cycle earlier than with the flags above. These paths ran from
port to port within one cycle and spent both 3.3 ns port budgets at once. In
sign-off run s10 of release 1.1, ``ref_valid`` to ``cur_ready`` was the worst
setup path of the function mode (+0.437 ns), and ``cur_first`` to
``ref_ready`` the next (+0.447 ns).
They also coupled the two handshakes, so a frame-store controller that
derived a ``valid`` or ``first`` from a ``ready`` in the same cycle closed a
combinational loop at the chip, and a plain register on the decode would have
let a first word be taken alone after a dropped word. The flags above have
replaced the decode since release 1.2.

During a field, ``cur_ready`` is high whenever the current strip has a free
slot, and ``ref_ready`` is high while the reference strip loads (before each
block row). The block never takes more than 32,400 words of a field on either
stream.

Vector and model output streams (east)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``vec_valid``, ``mdl_valid``
     - out
     - A word is offered. Low during reset and BIST.
   * - ``vec_ready``, ``mdl_ready``
     - in
     - The interpolator takes the word.
   * - ``vec_first``
     - out
     - High with the vector of block 0 of a field.
   * - ``mdl_first``
     - out
     - High with word 0 of a model.
   * - ``vec_data[31:0]``, ``mdl_data[31:0]``
     - out
     - See the formats below.

Once ``valid`` is high, the word and ``first`` stay unchanged until the word is
taken. A reset or a BIST start may end a stream in the middle of a field or a
model; the receiver drops an incomplete field or model and starts counting
again at the next word with ``first`` high.

Vectors leave in block order, 2,040 a field (60 block columns by 34 block
rows, block index ``b = 60*by + bx``).

.. list-table:: Vector word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[7:0]``
     - ``dx``
     - Horizontal displacement in samples, two's complement, -40 to +40.
       A block at column ``x`` of the current field matches column ``x+dx``
       of the previous field.
   * - ``[15:8]``
     - ``dy``
     - Vertical displacement in lines, two's complement, -8 to +8.
   * - ``[23:16]``
     - ``confidence``
     - ``255 - min(255, best_sad >> 3)``.
   * - ``[31:24]``
     - ``gain``
     - ``min(255, (zero_sad - best_sad) >> 4)``, how much the vector improves
       on no motion.

A model is seven words, sent once a field after the fit.

.. list-table:: Model words
   :header-rows: 1

   * - Word
     - Content
   * - 0 to 2
     - ``a0``, ``a1``, ``a2``: horizontal model, signed, 12 fraction bits,
       sign-extended from 24 to 32 bits.
   * - 3 to 5
     - ``b0``, ``b1``, ``b2``: vertical model, same format.
   * - 6
     - Status: ``[2:0]`` passes solved (0 to 4), ``[3]`` a solve was
       singular, ``[4]`` the model is the histogram seed, ``[15:5]``
       inliers of the last pass (blocks with weight 2), ``[26:16]`` the seed
       bin's count, ``[31:27]`` zero.

The model predicts, for block column ``bx`` and block row ``by``,
``dx = a0 + a1*(bx-30) + a2*(by-17)`` and ``dy = b0 + b1*(bx-30) + b2*(by-17)``.

Pass-through bus
----------------

``pt_in[135:0]`` (west) appears on ``pt_out[135:0]`` (east) exactly two
``clk`` cycles later. The bus has no reset and no handshake.

Settings ring (south)
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``ring_in``
     - in
     - Serial data, shifted in on every rising ``ring_clk`` edge.
   * - ``ring_out``
     - out
     - Serial data out, the last bit of the shift register.
   * - ``ring_update``
     - in
     - High for one ``ring_clk`` cycle: the shift register, as it stands
       before that edge's shift, is copied to the held word.

The ring shift register is 20 bits long. ``ring_in`` enters at bit 19 and
every edge moves the register one place toward bit 0, which ``ring_out``
always shows, so the ring passes through the block with 20 cycles of delay
and a settings word is sent bit 0 first. The shift register resets to zero,
the held word to the defaults. After ``ring_rst_n`` rises, the first edge
that shifts is the fourth rising edge of ``ring_clk``.

.. list-table:: Settings word
   :header-rows: 1

   * - Bits
     - Name
     - Reset
     - Description
   * - ``[7:0]``
     - ``conf_min``
     - 96
     - Least confidence for a vector to enter the histogram and the fit.
   * - ``[11:8]``
     - ``t_near``
     - 1
     - Residual in samples up to which a vector has weight 2.
   * - ``[15:12]``
     - ``t_far``
     - 3
     - Residual up to which it has weight 1; above it, weight 0.
   * - ``[16]``
     - ``global_en``
     - 1
     - Use the global model's candidate.
   * - ``[17]``
     - ``temporal_en``
     - 1
     - Use the two temporal candidates.
   * - ``[19:18]``
     - ``fit_passes``
     - 3
     - Number of fit passes, minus one.

Update rule. ``ring_update`` copies the shift register into the held word and
toggles an update flag, both in ``ring_clk``. The core synchronizes the flag
into ``clk`` and copies the held word into its pending settings on the seventh
``clk`` edge after the ``ring_clk`` edge of the update, counting the first
``clk`` edge after it as the first (two synchronizer stages, then four
cycles), or one edge later when the first synchronizer stage misses the
change. The pending settings become active at the next field start. A field
whose first words are taken on the edge of the copy runs with the older
settings, and the new ones apply from the field after.

Reset of one domain alone:

* ``ring_rst_n`` alone returns the shift register, held word and flag to their
  reset values. The core loads the flag as seen in every cycle while it sees
  the ring reset, and drops a copy that is not yet done, so the ring reset
  itself never changes the core's settings.
* ``rst_n`` alone returns the active settings to the defaults and copies the
  held word into the pending settings at the second ``clk`` edge after
  ``rst_n`` rises, one edge before the core leaves its reset. If the core
  sees the flag change at the fourth or fifth edge, an update may have met
  that copy: both first words then wait (a word with ``first`` low is still
  dropped) until the held word has been copied again, four edges after the
  change is seen, so the first words are taken at the ninth or tenth edge at
  the earliest instead of the sixth. The core thus follows the last update
  that the ring made, and the first field after the reset runs with the
  settings of that update or of the one before it.

TAP (south)
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``tap_tms``, ``tap_tdi``
     - in
     - Sampled on the rising edge of ``tap_tck``.
   * - ``tap_tdo``
     - out
     - Changes on the falling edge of ``tap_tck``.
   * - ``tap_tdo_en``
     - out
     - High in Shift-DR and Shift-IR, when ``tap_tdo`` is driven.

The instruction register is 4 bits long and takes a new instruction on the
falling edge of ``tap_tck`` in Update-IR. ``tap_trst_n`` and the
Test-Logic-Reset state set it to ``0001`` (IDCODE), and Capture-IR loads
``0001``, so an IR scan shifts out 1, 0, 0, 0. Instructions and data shift
LSB first: ``tap_tdi`` enters the top bit of the selected register and
``tap_tdo`` shows bit 0.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Name
     - Data register
     - Length
     - Capture-DR loads
     - Update-DR
   * - ``0001``
     - IDCODE
     - identification
     - 32
     - ``0x54D45001``
     - no effect
   * - ``0100``
     - BIST_RUN
     - BIST run level
     - 1
     - the present run level
     - loads the shifted bit into the run level
   * - ``0101``
     - BIST_STATUS
     - BIST status, read only
     - 16
     - ``[0]`` done, ``[15:1]`` the fail flags of ``u_ref_bank0`` to
       ``u_ref_bank5``, ``u_cur_bank0`` to ``u_cur_bank3``, ``u_vec_bank0``
       to ``u_vec_bank3`` and ``u_hist_bank``, in that order
     - no effect
   * - ``1111`` and every other code
     - BYPASS
     - bypass
     - 1
     - 0
     - no effect

.. list-table:: IDCODE fields
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - ``[31:28]``
     - version
     - ``0x5`` (``0x4`` in release 1.3, ``0x3`` in release 1.2, ``0x2`` in
       release 1.1, ``0x1`` in release 1.0)
   * - ``[27:12]``
     - part number
     - ``0x4D45``
   * - ``[11:1]``
     - manufacturer identity
     - ``0x000``, which a metal-only change can set to the chip's code
   * - ``[0]``
     - fixed by IEEE 1149.1
     - 1

Each of bits 31 to 1 comes from its own pair of tie cells, one high and one
low, of which only one is connected. The version and the manufacturer code
can therefore change by a metal-only change, without new base layers
(floorplan document, section Spare cells). Version 5 differs from version 4
in one pair: bit 28 takes the high cell of its pair. Version 4 differed from
version 3 in three pairs: bit 30 took the high cell of its pair, and bits 29
and 28 the low one.

BIST run. The run level lives in ``tap_tck``, takes the shifted bit on the
falling edge of ``tap_tck`` in Update-DR, and is cleared in
Test-Logic-Reset and by ``tap_trst_n``. The core sees it through a
synchronizer. A rising level starts March C- on all 15 macros at once; a
falling level aborts a run. ``rst_n`` alone does not start a run: the core
takes the present level as seen when its reset ends. While a run is active the
function is held as in reset, both ``ready`` outputs and both ``valid``
outputs are low, and the function starts again at the next field start, with
no temporal candidates and no global model, as after reset. A run keeps the
pending and active settings; a ring update during a run applies at the next
field start. ``rst_n`` ends a run in progress; a new run needs the level to
fall and rise again.

Status. ``done`` is set when March C- ends and is cleared when a run starts
and by ``rst_n``.
Each fail flag is set when a read of its macro returns a wrong word, and is
cleared when a run starts and by ``rst_n``. Read the flags only when ``done`` is set; before
that they may change. A run takes 5,133 cycles of ``clk`` from the synchronized run level to ``done``
(:ref:`bist-timing` in the specification).

The BIST view ``doc/views/bist.txt``, which make writes from the RTL and the
testbench's BIST run, gives the TAP sequence that starts a run, polls
``done`` and reads the flags, one TCK cycle a line, with the TDO of a passing
part: the last status scan shifts out 1 and then 15 zeros (status ``0x0001``).

Scan (south)
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``scan_mode``
     - in
     - High in test. Disables every SRAM access and isolates the stream
       inputs (see below).
   * - ``scan_en``
     - in
     - High to shift. Opens every clock gate.
   * - ``scan_in[15:0]``
     - in
     - Chain inputs.
   * - ``scan_out[15:0]``
     - out
     - Chain outputs; zero until the chains are stitched.

In function, hold ``scan_mode`` and ``scan_en`` low. After scan, hold
``rst_n`` and ``ring_rst_n`` low as at power-up before using the function.

While ``scan_mode`` is high the data inputs ``cur_data``, ``ref_data`` and
``pt_in`` read as zero. With ``scan_en`` low, ``pt_out`` therefore gives zero
from the second capture cycle on; while ``scan_en`` is high it shows the
second stage's chain contents. The handshake inputs (``cur_valid``,
``cur_first``, ``ref_valid``, ``ref_first``, ``vec_ready``, ``mdl_ready``)
reach the logic through a wrapper register each, which is in a scan chain and
captures its pin in every capture cycle. The tester drives every port at its
pin while the registers are clocked about 3 ns later, so without the
isolation each of these inputs would need that much hold delay, more than its
function budget leaves.

So that the blocked data pins are still tested, 33 observe registers sit on
the chains beside them. Each takes the parity of eight pins of consecutive index in
every capture cycle and holds 0 in function. Nothing else reads them.

.. list-table::
   :header-rows: 1

   * - Registers
     - Pins
     - Captured value
   * - ``u_cur_observe.parity_q[g]``, g = 0 to 7
     - ``cur_data[8g+7:8g]``
     - XOR of the eight pins
   * - ``u_ref_observe.parity_q[g]``, g = 0 to 7
     - ``ref_data[8g+7:8g]``
     - XOR of the eight pins
   * - ``u_pt_observe.parity_q[g]``, g = 0 to 16
     - ``pt_in[8g+7:8g]``
     - XOR of the eight pins

A pattern sets the data pins with the other inputs, and a stuck pin then
flips its group's captured bit. The scan chain view (``doc/views/scan_chains.txt``)
marks each observe register at its place in its chain.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Reference bank read against write
     - Never at once. The reference strip loads only between block rows, when
       the search reads nothing.
   * - Current bank read against load
     - Never on one bank. The searched block row and the loading one are in
       different bank pairs.
   * - Vector store read against write
     - The search reads a block's temporal candidates before it writes that
       block's new vector, and reads the block below before that block is
       written, so a temporal candidate is always last field's vector. The
       fit reads only after the field's last write.
   * - Histogram read-modify-write on one bin
     - One update a block, each finished in 4 cycles, so two never overlap.
       The clear and peak scan run only between fields.
   * - Ring update against field start
     - A field whose first words are taken on or before the edge of the copy
       (see Update rule) keeps the older settings; the new ones apply from the
       next field start.
   * - BIST against the function
     - BIST wins at once; the function is held as in reset and restarts at the
       next field start.
   * - Status read against a running BIST
     - The flags read may be partial; ``done`` tells whether they are final.
   * - ``cur_first`` against ``ref_first``
     - A field starts only in the cycle after both are offered, with both
       first words taken together; see Field start.
