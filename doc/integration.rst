Integration notes
=================

These notes are for the chip team that places ``motion_estimator`` next to
the frame-store controller and the interpolator. The port behaviour is in the
interface document and the floorplan in the floorplan document.

Outline and pins
----------------

The block is a rectangle of 3,205.44 by 1,602.72 um with its long side east
to west. Signal pins are on Metal2 and Metal3 along the edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``cur_*``, ``ref_*``, ``pt_in[135:0]``
   * - East
     - ``vec_*``, ``mdl_*``, ``pt_out[135:0]``
   * - South
     - ``clk``, ``rst_n``, ``ring_*``, ``tap_*``, ``scan_*``

The pass-through pins sit at the height of the two middle SRAM rows, with
``pt_in[i]`` and ``pt_out[i]`` on the same Metal5 track, so that the chip's
bus can run straight through. Signals use Metal1 to Metal5 only. TopMetal2 is
left free over the whole block for the chip's own wiring.

Supply
------

Each rail has five supply pins, TopMetal1 bars of 196 by 20 um along the
north and south edges, alternating between the edges. The chip's TopMetal2
taps must land on all ten. The block's own static drop at 1.25 times its BIST
power is given in the power document, and it must be added to the chip grid's
drop down to these pins. ``VDDARRAY!`` of every SRAM is tied to ``VDD``.

Timing at the ports
-------------------

Port budgets are counted from the mean clock arrival at the block's
registers, as the constraints state. West stream ports have 3.3 ns outside
the block each way, east ports 4.2 ns, and the pass-through bus 4.5 ns in and
out. The ring and TAP ports have 40% of their own periods outside. In scan
shift and capture every port has 40% of the 40 ns tester period.

Note that while the block waits for a field, ``cur_ready`` and ``ref_ready``
depend in the same cycle on the other stream's ``valid`` and ``first``. This
is how both first words are taken together. The path from those inputs to
the two ready outputs is timed within the port budgets, so the frame-store
controller must keep its own logic on both sides within them.

Clocks and resets
-----------------

``clk``, ``ring_clk`` and ``tap_tck`` are asynchronous to each other and need
no phase relation. All crossings inside the block go through two-stage
synchronizers. In scan shift and capture the tester must drive ``clk`` and
``ring_clk`` from one source, because chains pass from one to the other
through a lockup latch. Each reset may be asserted asynchronously; its
release is synchronized inside.

Test
----

The 16 scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Their order is
written by the flow as ``scan_chains.json`` beside the final database. Hold
``scan_mode`` high for the whole test and ``scan_en`` high to shift. The TAP
registers are not on the chains.

In scan the stream data inputs and ``pt_in`` are blocked, and the six
handshake inputs are seen through wrapper registers on the chains. This
leaves faults that no scan pattern can detect, and the chip cannot reach
them either, because these nets end in the block:

- the 264 data bits from the pin through the port buffer to the blocking
  gate, about five collapsed stuck-at faults a bit;
- the function leg of each handshake input into its wrapper's multiplexer,
  and ``scan_mode`` stuck at 1 on those multiplexers (about 13 faults).

The remedy is a set of observe-only registers on parity groups of the data
bits, in the style of the handshake wrappers. It is not built yet.

The IDCODE value carries a manufacturer field of zero, which the chip's
integration replaces with its own code. Memory BIST is run through the TAP
with the BIST_RUN and BIST_STATUS instructions, in about 5,300 ``clk`` cycles.

Hand-off views
--------------

``make views`` writes the GDS, LEF, Liberty (slow, typical and fast), the
final netlist, SPEF, the four mode SDC files and the scan chain description
(``scan_chains.json``) into ``build/views``. The
Liberty views are written with one corner loaded at a time.
