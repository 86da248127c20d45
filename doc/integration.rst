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

From release 1.1 the die, every pin and their order, the supply pins and
straps, the tracks and the view LEF (less the pins' antenna figures) are
those of release 1.0, so a chip laid out around 1.0 takes a later revision
in its place. Every shape of the block's GDS lies inside the die, the wells
of the row-end cells included.

Revisions
---------

Revision 1.4 is in work on main. It keeps the frame of release 1.3. At the
pins it differs in its IDCODE (0x54D45001, version 5), in the BIST start,
half a TCK period earlier, and in the first field start after a core reset
that a ring update meets (interface document). Its aim is a
clock distribution for ``clk`` with a shorter and even insertion delay
(floorplan document, section Clock tree). Until it is released, the figures
below are those of release 1.3, except the tables at the end, which are
revision 1.4's.

Release 1.3 is the current release (tag v1.3). It lowers the function's
power: clock gates on the units that idle for most of a field and on the
working units' register groups, and reference SRAM banks enabled only where
an offset reads their words (specification, section Power recovery). Its
ports behave as in release 1.2, cycle for cycle, and its IDCODE reads
0x44D45001 (version 4), the one change that a chip can see at the pins
(interface document). On the workload of the power check it draws 61.35 mW
against 107.90 mW for the same function laid out without the fixes (runs
s16 and s15).

Release 1.3 is a new build of every layer in the frame of 1.0 and 1.1
above: the die, every pin and its order, the supply pins and straps, the
tracks and the view LEF are those of 1.0 (``make base-compare``), so a chip
takes it in the place of an earlier release, but with a new set of every
mask, base layers included:

.. list-table::
   :header-rows: 1

   * - Masks
     - 1.3 against 1.2
   * - Activ, GatPoly, Cont, implants and wells
     - new (every cell placed again)
   * - Metal1 to Metal5, Via1 to Via4
     - new
   * - TopVia1, TopMetal1, TopVia2, TopMetal2
     - unchanged (supply pins and straps of 1.0; nothing on TopMetal2)

The chip's own metal fill over the block must be drawn again for 1.3 and
the chip's DRC run over it. The clock insertion delay of ``clk`` changed
with the new tree (mean 2.585 ns at the slow corner, against 3.134 ns in the
baseline of 1.3), and so did the reference register of the port budgets:
the chip's tree balances to the table at the end, and the mode SDC files of
the views name the new reference. The base features of 1.1 are built again: rows
one site short at the west and east edges, the spare grid within 150 um of
every cell, clock leaves with room for a spare flop, the IDCODE bits from
tie pairs, and decap in the fill. The kit's DRC rules, the extra ones
included, were run on the GDS of release 1.3 (run d4, 862 rules) and
found no marker, as on 1.0, 1.1 and 1.2. LVS passed in the same run. The
SRAMs are the kit's black boxes there.

Release 1.2 stands at its tag v1.2 (commit 60c377c), and its layout was
built from commit 2928385.

Release 1.2 is a metal-only change on the base layers of release 1.1. Its
GDS equals 1.1's shape for shape on every base layer that the block draws
(Activ, GatPoly, Cont, pSD and NWell), every cell and filler stands where it
stood, and the die, pins, supply pins and view LEF are unchanged. Wafers
processed up to Cont for 1.1 take 1.2 with new masks for Metal1 to Metal5
and Via1 to Via4 alone:

.. list-table::
   :header-rows: 1

   * - Masks
     - 1.2 against 1.1
   * - Activ, GatPoly, Cont, implants and wells
     - unchanged
   * - Metal1 to Metal5, Via1 to Via4
     - new (44 nets routed again, and the Via1 landings on the rewired pins)
   * - TopVia1, TopMetal1, TopVia2, TopMetal2
     - unchanged

The IDCODE reads 0x34D45001 (version 3) in 1.2. The chip's own metal fill
over the block, on Metal1 to Metal5, must be drawn again for 1.2 and the
chip's DRC run over it, because the block's wiring on those layers changed.

The kit's DRC rules, the extra ones included, found no marker on the GDS
of release 1.2 (run d3, 862 rules), as on 1.0 and 1.1. LVS passed in the
same run. The SRAMs are the kit's black boxes there.

Supply
------

Each rail has five supply pins, TopMetal1 bars of 196 by 20 um along the
north and south edges, alternating between the edges. The chip's TopMetal2
taps must land on all ten; their positions and the current of each are in
the tables at the end. The currents are taken at 1.25 times the greater of
the functional estimate and the power with every SRAM in BIST, which is the
larger. ``VDDARRAY!`` of every SRAM is tied to ``VDD``. The fill holds
5.36 nF of decap cells (157,600 cells, build f9 of release 1.3) between the
rails at the typical corner (``make decap-capacitance``), 5.36 nF (157,416
cells) in the baseline of 1.3 and 5.38 nF (158,136 cells) in releases 1.1
and 1.2. In release 1.3 BIST governs the currents as before, at 198.1 mW
(248 mW with the factor; 189.4 and 236.8 mW in the tables of revision 1.4)
against 265.1 mW in the baseline: the logic's share fell from 140.9 to
73.9 mW, since the analysis propagates its
activity from 0.2 transitions a cycle at the inputs, and so through the
enables of the new clock gates. The SRAMs' 124.2 mW is unchanged.

The static drop of the block's own grid from these pins to its cells, at that
power, is given at the end too. The chip grid's drop down to the pins adds to
it, and the two together must stay within 2% of the supply, so the chip's
share is what the table leaves. TopMetal2 is kept free over the whole block
for the chip's taps and wiring.

Timing at the ports
-------------------

Port budgets are counted from the mean clock arrival at the block's
registers, as the constraints state. West stream ports have 3.3 ns outside
the block each way, east ports 4.2 ns, and the pass-through bus 4.5 ns in and
out. The ring and TAP ports have 40% of their own periods outside. In scan
shift and capture every port has 40% of the 40 ns tester period.

The reference of the ``clk`` budgets is one register whose arrival is
nearest the mean arrival of all registers; its name and the insertion delay
of each clock at the three corners are in the tables at the end, so that the
chip's tree can balance to them. The mode SDC files in the views state the
budgets against that register (``-reference_pin``), which the chip can time
with the block's netlist and SPEF.

The Liberty models hold the function with ``scan_mode`` and ``scan_en``
free: every port has its arcs or checks against its clock, timed from the
final netlist and the corner's parasitics. They do not hold the budgets as
numbers (those are in the SDC files), the test modes' case analysis, the
crossings between the three clocks, or the internal hold margins.

Both ``ready`` outputs of the luma streams come from registers in every
state, so no input port reaches them within a cycle, and the frame-store
controller may derive ``valid``, ``first`` or data of one stream from the
other stream's ``ready`` in the same cycle. A stream's ``valid`` must never
wait for its own ``ready``. In return, the controller must keep to the source
rule on both streams: once ``valid`` is high, the word and ``first`` stay
until the word is taken. While the block waits for a field, it drops words
with ``first`` low at one every two cycles and takes both first words in the
cycle after both were offered (*Rasalgethi-ME interface*, section Luma input
streams).

Note that in release 1.1 both ``ready`` outputs depended in the same cycle on
the other stream's ``valid`` and ``first`` while the block waited. The
controller then had to keep its own logic on both sides of those paths within
the port budgets, and no ``ready`` could reach the ``valid`` or ``first`` of
either stream in the same cycle, because that closed a combinational loop.
From release 1.2 on no path runs from an input port to either ``ready``, and
each port keeps its own budget.

Clocks and resets
-----------------

``clk``, ``ring_clk`` and ``tap_tck`` are asynchronous to each other and need
no phase relation. All crossings inside the block go through two-stage
synchronizers. Each reset may be asserted asynchronously; its release is
synchronized inside.

After power-up, hold ``rst_n`` low for at least 4 ``clk`` cycles and
``ring_rst_n`` low for at least 4 ``ring_clk`` cycles, with the clocks
running, and ``tap_trst_n`` low once (or five TCK cycles with TMS high). The
resets need no order among themselves: a ring reset alone never changes the
core's settings, and a core reset alone takes the last settings that the ring
made. Load the settings ring after both are released.

Test
----

The modes are entered from the ports alone:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - Function
     - 0
     - 0
     - ``clk`` 120 MHz, ``ring_clk`` 25 MHz, ``tap_tck`` up to 20 MHz
   * - BIST
     - 0
     - 0
     - as function; started and read through the TAP
   * - Scan shift
     - 1
     - 1
     - ``clk`` and ``ring_clk`` from one tester source, 25 MHz
   * - Scan capture
     - 1
     - 0
     - as shift

The 16 scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Their order,
with the lockup latch and the observe registers marked, is in the scan chain
view (``doc/views/scan_chains.txt``), which make writes from the final
layout. The TAP registers are not on the chains. Chain 9 passes from
``clk`` to ``ring_clk`` through its lockup latch, which is why the two clocks
must come from one source in scan.

Memory BIST is run through the TAP with the BIST_RUN and BIST_STATUS
instructions. With ``tap_tck`` at 20 MHz a run takes 5,253 ``clk`` cycles from
the falling TCK edge in Update-DR that starts it to the TCK edge that samples
the first bit of the status scan showing done. The BIST view (``doc/views/bist.txt``)
gives the TAP sequence, one TCK cycle a line, with the TDO of a passing part.
The IDCODE value carries a manufacturer field of zero. Each of IDCODE bits 31 to 1
comes from its own pair of tie cells, so the chip's code can be set in the
block by a metal-only change that moves the bits' connections within their
pairs (floorplan document, section Spare cells).

In scan the stream data inputs and ``pt_in`` are blocked (the logic reads
zero), and the six handshake inputs are seen through wrapper registers on
the chains. The 33 observe registers capture the parity of eight data pins
each, so the chip's wires into those pins and their port buffers are tested
too. A pattern must drive all 264 data pins, and a stuck pin flips its
group's captured bit. The gate-level capture run of ``make scan-capture``
flips each pin alone and sees its bit flip.

Some stuck-at faults stay undetectable. ``make input-faults`` counts them
structurally on the final netlist: with ``scan_mode`` at 1 and ``scan_en`` at
0 propagated as constants, every cell pin in the cone of each pin up to the
first register or blocking gate gets a stuck-at-0 and a stuck-at-1 fault,
and a fault counts as detectable if its site can take the other value and a
sensitized path leads to a register's data input. The cones are trees.

.. list-table:: Undetectable stuck-at faults in the input cones
   :header-rows: 1

   * - Pins
     - Before the observe registers (build f3)
     - With them (build o6, release 1.0)
     - Release 1.1 (build f5)
     - Baseline of 1.3 (build f7)
     - Release 1.3 (build f9)
   * - 264 data pins, pin faults
     - 2,427 of 2,692
     - 804 of 4,996
     - 875 of 5,064
     - 859 of 5,284
     - 803 of 4,992
   * - 264 data pins, equivalent faults merged
     - 528
     - 528
     - 529 of 2,345
     - 528 of 2,348
     - 528 of 2,344
   * - 6 handshake pins
     - 12
     - 12
     - 12 of 268
     - 12 of 284
     - 12 of 212

Release 1.2 (build f6) has the counts of 1.1, since its change adds no gate
to the input cones.

What remains is the blocking gate of each data pin (its data input stuck at
either value, and its output stuck at its own constant) and the function leg
of each handshake multiplexer. Both exist only to keep the tester's pin
timing away from the function, and no scan pattern can reach them.

Hand-off views
--------------

``make views`` writes the GDS, LEF, Liberty (slow, typical and fast), the
final netlist with the scan chains, SPEF at the three corners, the four mode
SDC files, the chain description (``scan_chains.json``), the clock insertion
report and the two text views into ``build/views``. The Liberty views are
written with one corner loaded at a time. The LEF has the signal pins on
their edges and layers, the ten TopMetal1 supply pins, obstructions over
Metal1 to TopMetal1 and nothing on TopMetal2. ``make views-check`` checks
these properties.

Pass-through bus
----------------

``pt_out[i]`` gives ``pt_in[i]`` two ``clk`` cycles later, through two
register stages in the middle of the block. The bus has no reset and no
handshake, and each pin pair shares a Metal5 track, so the chip's bus runs
straight through the block at the height of the two middle SRAM rows.

Known limits
------------

.. list-table::
   :header-rows: 1

   * - Limit
     - Reason
   * - The faults in the table above stay undetectable.
     - They sit on the gates that keep the tester's pin timing away from
       the function.
   * - The timing models hold no test mode and no crossing.
     - They are written for the function; the SDC files carry the rest.
   * - The IDCODE manufacturer field is zero.
     - The chip's code is not known to the block. A metal-only change can
       set it through the IDCODE tie pairs.
   * - The kit's density rules were not run.
     - The flow draws no metal fill; the chip's fill covers the block.

Pin map, supply taps and insertion delays
-----------------------------------------

These tables come from the layout of revision 1.4 on main (build f15) and
the power figure of its sign-off run s25. Release 1.3's (build f9, run s16)
are in its notes at tag v1.3, with mean arrivals of 2.585 ns for ``clk`` and
0.802 ns for ``tck`` at the slow corner.

.. include:: generated/integration_tables.rst
