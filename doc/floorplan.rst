Floorplan
=========

The block is a flat rectangle, 3,205.44 x 1,602.72 um, with the 15 SRAMs in
four east-west rows and the logic in two bands between them. Every SRAM has
all its pins on one long edge, and every pin edge faces a band. The scripts
that build it are in ``flow/`` and find the macros by their bank names, so
the numbers below are computed there from the LEF sizes and the core, not
typed in.

Rows and bands
--------------

From north to south:

.. list-table::
   :header-rows: 1

   * - Row or band
     - Contents
     - Orientation
     - Pins face
   * - Row 1, at the north edge
     - ``u_ref_bank0..2``
     - R0
     - south, band N
   * - Band N, 413.01 um
     - reference read network, lanes, reference intake at the west end
     -
     -
   * - Row 2
     - ``u_ref_bank3..5``
     - MX
     - north, band N
   * - Row 3, back to back with row 2
     - ``u_cur_bank0..1``, ``u_vec_bank0..1``
     - R0
     - south, band S
   * - Band S, 413.01 um
     - current strip, search, vector store, histogram, fit and solve,
       output at the east end, ring, TAP, BIST and scan along the south
     -
     -
   * - Row 4, at the south edge
     - ``u_cur_bank2..3``, ``u_vec_bank2..3``, ``u_hist_bank``
     - MX
     - north, band S

The LEF puts the pins of both SRAM sizes on the bottom edge (Metal2, y = 0),
so R0 faces them south and MX faces them north. Rows 2 and 3 are 3.78 um
(one cell row) apart, so that the Metal4 supply pins of the two rows never
touch.

The west and east macros of every row are flush with the core edge, so no
sliver of rows is left beside them. The kit needs no tap cells, so short rows
would do no harm, but they would only collect stray cells.

Two vertical channels of cell rows open rows 2 and 3. The middle column
(``u_ref_bank4`` over ``u_cur_bank1``, and ``u_ref_bank1`` above them)
starts where it splits the free width of row 3 evenly:

.. code-block:: text

   x_middle = (W - 2 * 416.64 - 10) / 2 = 1,181.08 um
   west channel  784.48 .. 1,181.08 um  (396.60 um, centre at 0.31 W)
   east channel  1,965.56 .. 2,362.16 um  (396.60 um, centre at 0.68 W)

Less the 17 um side halos, each channel keeps 362.60 um of rows, against the
80 um that the clock and the cross-band wires need. Row 4 has one opening,
356.56 um wide, from the east side of ``u_cur_bank3`` (1,578.96 um, next to the
middle of the edge) to ``u_vec_bank2``. The clock, resets, ring, TAP and scan
pins use it.

Halos are 20 um on pin edges and 17 um on the other sides, kept by cutting
the cell rows rather than by blockages. The side halo is a TopMetal1 strap
width and a site, so that no rail ends under a strap that crosses a macro
side and carries the SRAM grid's vias. Neighbouring macros in a row stand
10 um apart, inside their halos.

Outline
-------

Utilization is the area of the placed standard cells (no fill) and the
macros over the core area, and the target is 53%. The outline was sized at
RTL freeze from the routed area of the first full pass.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 10 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 784.48 x 191.34 um
     - 1,501,024
   * - 5 x ``RM_IHPSG13_1P_512x32_c2_bm_bist``, 416.64 x 191.34 um
     - 398,600
   * - Die, 3,205.44 x 1,602.72 um, frozen at RTL freeze
     - 5,137,423
   * - Core, 6,678 sites of 0.48 um by 422 rows of 3.78 um
     - 5,113,190
   * - Cells at 53%: 0.53 x core less macros
     - 810,367
   * - Cells after synthesis (first full RTL, 38,691 instances)
     - 639,113
   * - Cells after placement (45,205 instances, with ties, port buffers and
       repair)
     - 688,514
   * - The same with scan flip-flops swapped in and chains stitched
     - 805,212
   * - Cells after routing and the ECO at RTL freeze (run s4)
     - 817,607
   * - The same with the observe registers, on the core of 422 rows (run s7)
     - 825,666
   * - The same with the spare clusters and the IDCODE tie pairs (release
       1.1, run s10)
     - 847,617

The height is fixed by the rows: four SRAM heights, the 3.78 um between rows
2 and 3, and two bands of equal height. The width then follows from the 2:1
shape:

.. code-block:: text

   H = 4 * 191.34 + 3.78 + 2 * 416.79 = 1,602.72 um  (424 rows)
   W = 6,678 * 0.48 = 3,205.44 um  (W / H = 2.0)

That outline was frozen at RTL freeze with the core equal to the die. The
Metal1 rails of the first and last rows then reached 0.22 um past the north
and south edges, so the core now leaves one row free at each of those edges,
and 422 rows remain (the die is unchanged):

.. code-block:: text

   core = 6,678 * 0.48 x 422 * 3.78 = 3,205.44 x 1,595.16 um = 5,113,190 um2
   cells for 53% = 0.53 * 5,113,190 - 1,899,624 = 810,367 um2
   after routing = (825,666 + 1,899,624) / 5,113,190 = 53.3%  (run s7)

The core keeps the die's width, because the west and east macros stand on
its edges and the grid counts its strap offsets from the core. A core one site
narrower at each of those edges moved the west SRAMs off the pass-through
tracks and left a short on Metal5 (build o5). The wells of a cell reach
0.24 um past its outline, so from release 1.1 every row that reaches the west
or east edge is cut back by one site (0.48 um) at that end instead, and no
cell or filler stands within the overhang. Only those rows change. The core,
the macros, the straps and supply pins, the pass-through pins and the Metal5
tracks keep the coordinates of release 1.0. The GDS check (``make
gds-inside``) finds every shape of every layer of the merged GDS inside the
die. On build q5, the layout of release 1.1, it found 37 layers and
143,788,338 shapes inside the die (runs/q1); on the GDS of release 1.0 it
fails, with NWell 0.24 um and pSD 0.07 um past the west and east edges.

On the first outline (6,562 sites by 417 rows, 4,964,910 um2) the first full
pass routed 842,061 um2 of cells, or 55.2%. The scan isolation of the stream
inputs then removed most of the hold cells on the input paths, and its first
routed build on that outline (run i1) had 815,360 um2 of cells. The rows and
sites above brought that to 53%, and the layout at RTL freeze came to 52.9%.
The observe registers and the two rows given up add 0.4 points.

Pins
----

Signal pins are on Metal2 (south), Metal3 (west and east) and Metal5 (the
pass-through bus). They are placed after the power grid, because the bus
pins must avoid its straps.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Place
   * - West
     - ``cur_valid``, ``cur_ready``, ``cur_first``, ``ref_valid``,
       ``ref_ready``, ``ref_first``
     - together, in the lowest 40 um of band N
   * - West
     - ``ref_data``
     - band N
   * - West
     - ``cur_data``
     - band S
   * - West
     - ``pt_in``
     - rows 2 and 3, Metal5
   * - East
     - ``pt_out``
     - rows 2 and 3, Metal5, bit i on the track of ``pt_in[i]``
   * - East
     - ``vec_*``, ``mdl_*``
     - band S
   * - South
     - ``clk``
     - west end of the row 4 opening, 44 um from the middle of the edge
   * - South
     - ``rst_n``, ``ring_*``, ``tap_*``, ``scan_*``
     - row 4 opening

The handshake pins of the two streams stand together because each ready
output depends on both streams in the same cycle (the two field starts are
accepted together). With the current stream's handshake in band S, that path
crossed rows 2 and 3 twice on wires that could not be buffered, and missed
by 1.25 ns at placement.

Pass-through bus
----------------

``pt_in`` to ``pt_out`` is two register stages. Stage 1 (the ``stage1_q``
flops) is held in the west channel and stage 2 (``stage2_q``) in the east
channel, so each of the three spans is about a third of the width (970,
1,150 and 1,030 um). The bus runs on Metal5 over the SRAMs, whose
obstructions end at Metal4. The pins are spread over the Metal5 tracks that
no supply strap covers at either edge (607 of them at present), so each bit
runs straight.

Each stage is an inclusive region, a strip 60 um wide along the outer side
of its channel over rows 2 and 3, where the bus comes down from Metal5 at
the height of its pins. The port buffers join their stage's strip at the
height of their pin before legalization, because the nearest rows to a pin
over the macros lie in the bands, and a buffer there pulls its bit off
Metal5 and across the channel mouth. The port nets of the bus are marked
dont_touch, so that hold on ``pt_out`` is mended between the flop and its
port buffer, inside the strip. A bus port that reaches placement without a
buffer gets one first, because no repair can reach its port net after that.

Every ``pt_in`` bit runs about 800 um on one layer into a small buffer,
over four times the antenna ratio of 200, so it gets an
``sg13g2_antennanp`` beside its buffer in the strip. A cell outside a
region may not stand in it, so the antenna repair would find no place for
the diode there.

SRAM capture registers
----------------------

Every SRAM keeps the flops that its ``A_DOUT`` pins drive, its capture
clock gate and its macro clock gate in an inclusive region along its pin
edge, the halo and 30 um of rows deep. The read path starts at the macro
clock and leaves under 1 ns after the 6.8 ns access at the slow corner.
Without the regions the placer pulled the capture flops up to 2 mm toward
their loads, and the read into ``u_cur_bank0`` missed by 0.54 ns at
placement. Before the clock tree is built, each macro clock gate is moved
in front of its ``A_CLK`` pin.

Placement density
-----------------

The rows are only 27% full after placement (752,000 of 2,814,000 um2),
since the macros take most of the core. At a target density of 0.60 the
placer packed the logic into blobs, and the reference strip's word
assembly in band N, where the capture registers of rows 1 and 2 meet,
overflowed Metal2 in global routing. The flow places at a density of 0.45,
with two sites of padding on each side of every cell in global placement
and one in detailed placement, and global routing then ends without
overflow.

The scan chains are stitched by location after the final global placement.
The timing repairs at the clock tree and at global routing may move cells
along late paths, and in build q4 one moved a flop 165 um from its chain
neighbours (a hop of 210.5 um, over the 200 um limit). The scan flops are
therefore locked while those repairs run.

Clock tree
----------

``clk`` enters at the west end of the south opening and the tree builder
takes it through the channels to band N, with clusters of at most seven
sinks and at most 175 um across, repeaters up to 300 um apart and a skew
limit of 0.3 ns. The Liberty fanout limit is eight, and
from release 1.1 the leaves keep one place free for a spare flop (section
Spare cells). The ring and TAP clocks get trees of their own.

The flops behind the 30 SRAM clock gates are left out of the balancing.
Balanced against them, the tree of ``clk`` took 2.9 to 3.2 ns at the slow
corner, and in scan, where the tester drives every input at its pin, each
stream and bus input then needed over 3 ns of hold delay. For ``pt_in`` that
is more than its function budget leaves (8.33 ns less the 4.5 ns input
delay, setup and uncertainty). Without that balancing the gated flops come
about 0.6 ns after the others, which the reads into them can afford.

From revision 1.3 the units have clock gates of their own (specification,
section Power recovery), 89 gates in all with the 30 of the SRAM wrappers,
and most of their registers are spread over a third of the core or more
(the fit's 1,492 from x = 1,884 to 3,185 um and y = 234 to 1,591 um). Built
below a single gate, such a tree ran 2 ns deeper than the rest, since the
balancing leaves out the time behind gates: trial run t1 had 1.88 ns of skew
and a chain end behind the fit's gate missed its output budget. Before the
tree is built, each gate therefore gets a copy for every 250 um square of
the grid that holds its registers, placed at their centre, with the gate's
enable and ``scan_en``. Each copy is then a leaf of the main tree with a
short tree of its own, and the skew at the clock tree step fell to 0.69 ns.
The capture gates of the SRAM wrappers get copies in the same way.

In release 1.3 (build f9) 65 of the 89 gates have copies, 235 in all.
``make clock-gate-view`` draws every gate and copy over the registers
behind it, with a line to each of its leaf buffers:

.. figure:: images/clock_gates.png

   Clock gates of build f9 (black) over their registers: ``u_fit`` blue,
   ``u_search`` red, ``u_ref_strip`` green, ``u_cur_strip`` orange,
   ``u_intake`` magenta, ``u_out`` cyan, ``u_hist`` brown, ``u_mbist``
   purple, the SRAM wrappers olive; registers behind no gate grey.

In release 1.3 every gate stands 31 or 32 cells below the ``clk`` port, at
the foot of the trunk that spans the die, and its own tree is 2 to 5 cells
deep. Each copy sits among its registers, at a median distance of 12 to 177
um by gate and at most 372 um; the SRAM wrappers' clock gates stand at their
macro clock pins (runs/f9, section Clock gates against their leaves).

``make clock-figures`` counts the cells on every register's clock path from
the timing graph. Most of the tree's cells are inverters of 40 to 120 ps
each at the slow corner, so the count is not a count of buffers. The tree
builder spaces its repeaters at least 151.2 um apart on this kit, and at
that spacing the trunk across the die is a long chain of small inverters,
whose length, not the gates, sets the depth, and which the placement
changes. In release 1.3 (a rebuild of build f9) a register stands 31 to 38
cells below the port, and the baseline of revision 1.4 (build f11, the same
flow on new placement) 23 to 32. With repeaters up to 300 um apart, the
layout of record (build f15) has 16 to 22 cells on a register's clock path,
median 20, with the gates and copies 17 or 18 cells below the port; 1,756
of the 2,202 cells on those paths are inverters, 136 buffers and 310 clock
gates and copies. The bound on a cluster's span keeps ungated leaves near
the spare flops, which the wider spacing would otherwise fill from farther
away.

.. list-table:: Clock arrival at the rising-edge registers and SRAM clock pins after routing and the ECO, without derates (views of build f15; ``clk`` of the baseline from build f11 and of release 1.3 from a rebuild of build f9)
   :header-rows: 1

   * - Clock
     - Registers
     - Slow corner (ns)
     - Typical corner (ns)
     - Fast corner (ns)
   * - ``clk``
     - 6,660
     - 1.424 to 2.235, mean 1.893
     - 0.908 to 1.416, mean 1.202
     - 0.630 to 0.963, mean 0.822
   * - ``clk``, baseline (f11)
     - 6,657
     - 2.283 to 3.024, mean 2.781
     - 1.409 to 1.870, mean 1.716
     - 0.925 to 1.229, mean 1.125
   * - ``clk``, release 1.3
     - 6,657
     - 2.130 to 2.950, mean 2.585
     - 1.332 to 1.850, mean 1.626
     - 0.902 to 1.237, mean 1.098
   * - ``ring_clk``
     - 44
     - 0.319 to 0.322
     - 0.206 to 0.208
     - 0.148 to 0.150
   * - ``tck``
     - 72
     - 1.040 to 1.054
     - 0.659 to 0.675
     - 0.451 to 0.466

The clock trees of build f15 have 2,280 cells, the clock gates and their
copies included (``make census``), and the clock tree row of its power
breakdown is 9.30 mW (2,273 instances) against the baseline's 9.64 mW.

The spread of ``clk`` is the gated capture flops. A scan chain that starts
or ends at a capture flop makes it a port register, which sign-off holds
within 0.5 ns of the mean arrival, so such a flop gets a buffer of its own
straight behind its capture gate (11 flops behind 5 buffers). Hung on the
small gate cell itself, they saw 396 ps of clock slew. The macro clock
arrives up to 0.5 ns before the other capture flops and at most 0.08 ns
after these chain ends, and the read paths keep 0.76 to 1.36 ns of slack
at the slow corner (derates included).

Port budgets count from the mean clock arrival, so the constraints are read
again once the tree is built, and timing is repaired after that. The repair
reads the scan shift and capture constraints as modes of their own, so that
hold is mended in all three modes at both corners. Hold is repaired with a
margin of 0.1 ns, because the SRAMs ask for a hold time of 0.4 ns (fast) to
1.0 ns (slow) on ``A_DIN`` and ``A_ADDR``.

Revision 1.4: a distribution of ``clk`` designed for the floorplan (plan)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the change plan of revision 1.4. The flow builds the tree described
above. On the baseline of revision 1.4 (build f11, the 1.3 flow on the RTL
of IDCODE version 5), whose figures the plan starts from, the tree of
release 1.3 puts every register 23 to 32 cells below the ``clk`` pin. Its sign-off run s19 gives a mean
arrival of 2.748 ns at the slow corner and a port-register skew of 479 ps
(the views without derates give 2.781 ns and 498 ps), and the clock tree
row of its power breakdown is 9.64 mW. In 1.4 a distribution placed by a
script of its own carries the clock through a spine to taps in the two
bands, through one level of buffers below every tap to the gate copies, and
to leaves of their own for the registers behind no gate. The tree builder
grows only the trees behind the gate copies. The ``ring_clk`` and ``tck``
trees stay as they are.

``make clock-plan`` (``scripts/clock_plan.py``) makes the derivation and
writes the tables at the end of this section. It reads the baseline's final
DEF, views, sign-off run and power breakdown, the kit's slow and typical
Liberty, the technology LEF, the flow's extraction rules and the function
constraints, and finds the pin, the SRAM rows, the bands, the channels, the
rails, the supply grid and the pass-through tracks by query. What the tree
builder grows below the copies cannot be derived from the cells alone, so
we take those figures from trial x1, a tree built on a copy of the
baseline's placement. The derivation writes every cell that the spine script would
place with its net (``make clock-plan-placement``), the trial places them
and runs the tree builder with the settings of step 4 below, the derivation
then writes the leaves, pads and spare leaves of step 5 from the trial's
arrivals (``make clock-plan-alignment``), and the trial places those too.
``make clock-plan-trial`` runs all of it on the baseline's placement, with
the trial's two router sessions in ``scripts/clock_trial/``, and then the
derivation. On build f11 it gave the tables of trial x1, first built on
build f10, figure for figure.
The derivation checks that the trial holds its cells, and it stops on a
missing or unparsable input, on a net with more than eight loads, on a
spine leg too near the grid or the bus, and on an energy model more than
10% off the baseline's measured tree (``make clock-plan-negative`` shows
each). Trial timing uses placement parasitics at the slow corner without
derates, with each register's time below its tap added to the derivation's
arrival at that tap, because the trial estimates the spine without its
wide rule.

Spine. The pin stays where the frame has it, at the west end of the row 4
opening. A buffer B1 beside it drives a trunk 397 um north on Metal4 into
the middle of band S and 60 um west on Metal5 to B2, which stands midway
between the two channel branches. B2 drives two arms of 552 um along the
middle of band S to B3 at the foot of each channel, so that both channels
are fed from points of equal delay. Each B3 drives the branch up its channel
(798 um on Metal4, in the middle of the channel's rows outside the stage
strip of the pass-through bus) and the two B4 of band S beside it. The two
B4 of band N stand at the top of the branch. Each of the eight B4 drives
one arm along the middle of its band, out to the die edge or in toward the
middle of the die, and the taps hang on the arm wire 250 um apart. Every
tap is therefore four spine buffers from the pin. The derivation tries
``sg13g2_buf_4``, ``_8`` and ``_16`` at each of B1 to B4 and keeps the
combination whose last tap is earliest with every slew under 150 ps, which
is ``sg13g2_buf_16`` throughout, 12 cells in all.

Wires. The spine nets get a non-default rule of double width and double
spacing, 0.40 um wide and 0.42 um apart, on Metal4 for the north-south legs
and Metal5 for the east-west ones. The flow's extraction rules, with which
sign-off also extracts, hold a single width of 0.20 um, so the derivation
counts the spine at the resistance of that width (0.44 ohm/um) and gains
from the spacing only. The real wire has about half that resistance.

Clearance. The Metal5 legs run midway between two rails, at y = 402.57 um
in band S and 1,200.15 um in band N. Every rail carries a via stack under
each TopMetal1 strap, whose Metal5 pad is 0.62 um tall, so a leg on the
rail's track would pass 15 nm over the rule's spacing and would have to jog
at every strap. Midway, the leg keeps 1.38 um from every pad. The derivation
measures the gap from every leg to the grid's shapes on its layer (vias
included, from the DEF's own via definitions) and stops under 0.42 um. It
also stops if a Metal5 leg falls among the 136 bus tracks (y = 610.26 to
992.46 um), which the legs in the bands never do. The channel branches cross
rows 2 and 3 on Metal4, 4.45 um from the nearest grid shape.

Spine timing. Each buffer's delay and slew come from the slow Liberty's
tables at its whole load (wire, pins and the other arms of the same buffer)
and its input slew. The wire adds the Elmore delay of the arm taken as a
ladder of its legs and loads. The taps see the clock at 0.849 to 0.971 ns
with slews up to 123 ps (table Spine stages). The band N taps come about
45 ps after those of band S, because they sit behind the channel branch.

Taps, the level below them and the ungated leaves. The spine script places
all of these, with the derivation's cells and places, so the plan builds
what the derivation prices. Every gate copy and every ungated register goes
to its nearest tap. The taps stand 250 um apart, so that the nets of the
level below a tap stay within about 250 um, and the copies stand on a
200 um grid, which gives a copy fewer registers, and so fewer cells below
it, than the 250 um grid of release 1.3. The ungated registers get leaves of at most seven, one
slot being kept for a spare flop, and the port registers among them get
leaves of their own (156 leaves, 57 of them for port registers). Each tap
drives one level of buffers, at most eight, and each level buffer drives at
most eight copies or leaves, the leaves of port registers again on level
buffers of their own (82 level buffers). Every tap therefore has the same
depth, and every net the same bound on its load. Level buffers and leaves
take the smallest buffer that keeps the net's slew under 150 ps, because a
larger one draws power on every cycle. The taps are evened out by the size
of the tap cell alone, each sized so that its copies and leaves see the
clock as near the middle tap (1.329 ns) as the cells allow. The arrival at
the copies and leaves then spans 1.204 to 1.407 ns. The taps on the short inner
arms of band S stay early, because no cell within the slew limit slows them
further, and the port registers below them are aligned with the rest.

SRAM clock gates. They hang on taps of their own on the arm beside their
macro's clock pin, instead of on a level buffer, so that the macro clock
arrives ahead of its capture registers, which the read paths need (0.11 to
0.45 ns ahead in the trial). Two gates whose clock pins stand within 60 um
of each other along one arm share a tap, so 15 gates take 9 taps. With a tap
each, the band S east outer arm would drive taps 13 to 16 and the taps of
``u_hist_bank`` and ``u_vec_bank0`` to ``u_vec_bank3``, nine loads, and the
derivation stops on that (its negative). Shared, the arm drives seven.

Fanout. The derivation counts the loads of every spine net, tap net, level
buffer and leaf, and stops at more than eight, the Liberty's limit, which
sign-off's electrical check also holds on clock nets. The builder never
sees these nets, so nothing else would repair them. In the trial no net of
``clk`` drives more than eight loads (table Loads).

Below the copies. The copy step places a copy of each gate on a 200 um grid
(327 gates and copies), and the tree builder then runs on the output nets of
the gates and copies only. The trial gives it ``sg13g2_buf_2`` and ``_4``
alone, ``sg13g2_buf_2`` at the leaves, clusters of seven sinks within
120 um, a buffer distance of 500 um, a slew bound of 150 ps, a skew bound of
zero, no inverters and no further copies of the gates, and the fanout limit
of 8 (the tree builder's options are in ``tools/``). It built 1,770 cells
(1,430 ``sg13g2_buf_2`` and 340 ``sg13g2_buf_4``) with 0 to 4 cells below a
copy, and 0.16 to 0.98 ns from a copy's clock pin to its registers (table
Below the gates and copies). The builder leaves about four registers on a
leaf, not seven. In runs of the tree builder alone on the same copies, a
cluster diameter of 120 um cut its cells from 1,827 (no diameter given) to
1,770, and one of 60 um raised them to 2,441.

Port registers. These are the 637 register clock pins of ``clk`` that the
function mode's audit of the baseline's sign-off run lists (timing of mode
``func`` at the slow corner), which are also the ones that sign-off's port
skew measures. After the tree builder the trial puts them 504 ps before to
178 ps after the mean, the ungated ones early because they skip a copy and
its tree, and those behind a few deep copies late. The alignment step brings them
within 100 ps of the mean from both sides, aiming at 50 ps:

* A port register behind a gate that arrives more than 100 ps after or
  before the mean moves onto a leaf of its own, hung on the copy or on a
  cell of the copy's tree above its old leaf and sized for the mean, with
  pads in front where even that is early. Where more than one such leaf
  comes from one copy, the leaves hang on one buffer of their own, so that
  the weak gate cell takes one load more. The derivation counts the delay
  that the added load costs the cell it hangs on, and every register below
  that cell.
* Early ungated port registers get pads in series (``sg13g2_dlygate4sd1_1``
  to ``_3``) in front of the highest cell of the plan that serves port
  registers only, which is their level buffer.

Chain ends are port registers like the others (``scan_in`` and ``scan_out``
are timed at the pin in function), so the chain-end step of release 1.3 is
dropped. The derivation predicts the port registers at 97 ps before to
70 ps after a mean of 1.824 ns, and trial x1 with the alignment in place
measures 113 ps before to 68 ps after a mean of 1.847 ns, against the
200 ps target. The step adds 33 leaves and buffers and 27 pads.

Cell count. The count is taken from the trial's cells from the ``clk`` port
to each register clock pin, every buffer, pad, gate and copy counted, pads
in series each as one (the port's driving cell is outside the block). The
registers stand 7 to 11 cells below the port, the deepest behind the
reference window's gate (four spine buffers, tap, level, copy and four
cells of the builder), against the limit of 14.

Spare flops. After the tree builder, 58 of the 122 spare flops have no real
ungated leaf with a free slot within 150 um. Spare leaves are then placed
from the leaves that the trial holds, each where it reaches the most of
these flops, and hung directly on the nearest tap net with room: 28
``sg13g2_buf_2``, which bring every spare flop within 148 um. A spare leaf's
output stays open until a change hangs a spare flop on it.

Power. The tree's row of the power breakdown is counted at the typical
corner, 1.2 V and 120 MHz. The model charges every net twice its switched
capacitance a cycle and every cell the kit's internal energy at its load,
with the wire of the nominal rules on the spine and the baseline's clock
wire per um below the taps. It is calibrated on the baseline's own tree,
cell by cell, against the power of every instance in sign-off run s19. The
part that always runs is modelled at 4.83 mW against 4.78 mW measured. Each
gate family (a gate, its copies and every cell behind them) gets its
measured share of its modelled power with the gate open, which ranges from
0.00 (``u_out``) and 0.01 (``u_fit``) to 0.90 (the reference strip's window
and lane gates). Priced with the wire spanned over its pins, as the plan is
priced, the baseline's tree of ``clk`` comes to 9.80 mW against the 9.57 mW
measured, 2.3% high, and the derivation stops if that error exceeds 10%.
Trial x1 with the alignment and spare leaves, on the derivation's spine,
comes to 9.53 mW for ``clk``, and with the other trees as measured the row
comes to 9.60 mW against the baseline's 9.64 mW (9.38 mW with the 2.3%
taken off).

Steps. The flow of 1.4 runs the clock steps in this order:

#. The constraints, as now, with the scan shift and capture scenes.
#. The gate copies on the 200 um grid, and the SRAM clock gates in front of
   their clock pins (``flow/clock_gates.tcl``, its pitch changed and
   nothing else).
#. The spine script. Like the derivation it finds the pin, the SRAM rows,
   bands, channels, rails and stage strips by query. It places B1 to B4,
   the taps, the SRAM taps, the level below each tap and the ungated leaves
   with the derivation's cells and places, hangs every ungated register,
   SRAM clock gate and gate copy on its net, gives the spine nets the rule
   of double width and spacing (``create_ndr``, ``assign_ndr``) and puts
   ``set_dont_touch`` on every cell that it places. The spine is drawn in a
   picture of its own.
#. The tree builder on the output nets of the gates and copies only
   (``clock_tree_synthesis -clk_nets``), with the settings of the trial
   above. The skew bound of zero asks for no skew on purpose and keeps
   repair off the tree, and no useful skew is allowed, so no port register
   is moved for a data path. The options that only the router's tree
   builder takes go into the tools' make include, as in the trial, and the
   flow's settings keep to OpenROAD's. The skew bound that the flow of 1.3
   gives in its settings moves there too.
#. The alignment: late and early port registers behind gates onto leaves
   of their own, pads in front of early ungated port registers, then the
   spare leaves from the real ungated leaves, on the tap nets.
   ``set_dont_touch`` then goes on the new cells and on every net of the
   plan.
#. The constraints read again, because the port budgets count from the mean
   arrival, which moves from 2.75 to about 1.85 ns, and the reference
   register is the one nearest the new mean.
#. Setup repair.
#. Hold repair in all three modes at both corners, with the scan flops held,
   as now.

The new cells are named ``clock_spine_*``, ``clock_tap_*``, ``clock_pad_*``
and ``clock_leaf_*``. The breakdown's clock tree row counts the leaves by
their name already, and its name pattern is extended to the spine, taps and
pads in the same change.

Consequences. The chip balances to the block's insertion delay, which falls
from about 2.75 to 1.85 ns at the slow corner, so the insertion table in the
integration notes changes, and so does the register that the port budgets
count from. In scan the tester drives every input at its pin, and the mean, with the
port registers, moves about 0.9 ns earlier, so their hold needs shrink by
about as much, and most of the hold delay on those inputs falls away in
repair and the ECO. The chains, lockup latches and the 200 um
hop limit stay, since no register moves. The macro clocks arrive ahead of
their capture registers, so the read paths keep their slack and the paths
into the SRAMs lose as much setup, which their timing reports must show.
The registers spread over 1.35 to 2.24 ns in the trial against 2.28 to
3.02 ns in the baseline's views, so paths between early ungated and late
gated registers see about the skew they see now. The spare check counts only clock leaves
that reach a register today, and it must also count a buffer of ``clk``
that drives nothing as a leaf with free slots.

Risks. These are the places where the plan leaves little room:

* Power. The row comes to 9.60 mW against 9.64 mW, 0.4% of room on the
  model, which runs 2.3% high on the baseline. The trial's wire is spanned
  over placed pins, not routed, and the level below the taps (1.54 mW) is
  the part that placement could move most.
* Port skew. Trial x1 measured 113 ps on its early side against a
  prediction of 97 ps, because moving late registers slows the copies above
  them and so moves the mean. The routed tree and sign-off's extraction will
  move each register again, by tens of ps.
* Placement. The trial legalized some cells of the plan up to 58 um from
  their derived place. The spine script must find legal sites near each
  place, or its timing drifts from the tables.
* Delay cells. The pads are delay cells in the clock path, which carry
  the 5% derates on 0.28 to 0.65 ns each, up to 33 ps each way on the
  padded registers.
* Resistance. Sign-off extracts the spine with the nominal rules. The kit's
  maximum rules give Metal4 and Metal5 0.52 against 0.44 ohm/um, which adds
  under 10 ps to an arm whose wire takes 45 ps at most.

.. include:: generated/clock_plan.rst

Routing
-------

Signals use Metal2 to Metal5, with Metal1 for cell pins only. Global
routing keeps 35% of the Metal2 tracks, half of Metal3 and 85% of Metal4
and Metal5 (adjustments of 0.65, 0.5 and 0.15), which leaves the detailed
router room for pin access. Antennas are repaired with diodes on the global
routes with a 20% margin, and the detailed router mends the rest with
jumpers.

The final fill puts decap cells in first (``flow/decap.tcl``, in the ECO
stage). The kit's decap cells draw Metal1 up to 0.13 um from their sides,
and a Via1 landing that the router drew beside a pin, while the gap next to
it was still empty, can then stand closer than the 0.18 um of rule M1.b. The
stock flow's small example design on this kit shows one such marker, at
0.165 um. The router here draws no Metal1 wires, only Via1 landings, and
none of them came within 0.22 um (the wide-metal spacing of rule M1.e) of a
decap cell's Metal1 on release 1.0's layout. Each decap cell that would is
taken out again all the same, and plain fill cells close what is left. On
build q5 that placed 158,136 decap cells and took none out, 5.38 nF between
the rails at the typical corner (17.92 fF a ``sg13g2_decap_4`` and
35.47 fF a ``sg13g2_decap_8``, from an ngspice run on the kit's cell
netlists, ``make decap-capacitance``), for about 0.1 mA of leakage.

ECO
---

The last misses are mended on the routed database, as a stage of its own
(``flow/eco.tcl``, flow variant ``eco``), on the parasitics of the last
sign-off run where there is one. The scan modes ask for hold delay on the
stream and bus inputs that the function's setup budget can only just
afford, and the repairs at the tree and at global routing stacked more of
it than that. The ECO takes the hold cells off the late port paths, repairs
setup, and lets hold repair put back only what all three modes need. Only
new and resized cells move, only the nets that they touch lose their wires,
and the router finishes them with antennas and fill.

Spare cells
-----------

From release 1.1 the base layers stay fixed through later changes, so that
a fix needs new masks for the metal and via layers only. For that the layout
holds 122 clusters of spare cells, placed on a fixed grid after the
final global placement (``flow/spare_cells.tcl``). Every standard cell must
have a cluster centre within 150 um in a straight line.

Grid. The logic fills the two bands, which are 413.01 um high on the core of
422 rows (band S from y = 195.12 to 608.13 um, band N from 994.59 to
1,407.60 um). A band gets as many columns as the die width needs at a pitch
of at most 180 um, and three rows of clusters:

.. code-block:: text

   columns = ceil(3,205.44 / 180) = 18, pitch 3,205.44 / 18 = 178.08 um,
             the first at 89.04 um
   rows    = 3 a band, at 1/6, 3/6 and 5/6 of its height
             (68.84, 206.51 and 344.17 um above its south edge), pitch 137.67 um
   reach   = sqrt(89.04^2 + 68.84^2) = 112.5 um at most inside a band

The gaps between the macros of a row hold cells too (the two channels
through rows 2 and 3, the gaps above them in row 1 and the row 4 opening).
Less the 17 um side halos, each gap gets round(width / 178.08) columns by
round(height / 137.67) rows of points, at the centres of the parts that they
divide it into. Every gap is 191.34 um high, so it gets one row of points,
and two columns:

.. list-table::
   :header-rows: 1

   * - Area
     - x (um)
     - y (um)
     - Clusters
   * - Band S
     - full width
     - 195.12 to 608.13
     - 54
   * - Band N
     - full width
     - 994.59 to 1,407.60
     - 54
   * - Row 1, west and east gaps
     - 801.48 to 1,164.08, 1,982.56 to 2,403.96
     - 1,407.60 to 1,598.94
     - 2 + 2
   * - Row 2, west and east gaps
     - 801.48 to 1,164.08, 1,982.56 to 2,403.96
     - 803.25 to 994.59
     - 2 + 2
   * - Row 3, west and east gaps
     - 801.48 to 1,164.08, 1,982.56 to 2,345.16
     - 608.13 to 799.47
     - 2 + 2
   * - Row 4 opening
     - 1,595.96 to 1,918.52
     - 3.78 to 195.12
     - 2
   * - Total
     -
     -
     - 122

A point that falls in a placement region moves just out of it, to the side
of the gap that it was planned for. Only one does. The east gap of row 2 is
421.40 um wide, so its points are planned at x = 2,087.91 and 2,298.61 um
(y = 898.92 um). The second lies in the strip ``pass_stage2_q`` (2,285.16 to
2,345.16 um), so it moves east of the strip to 2,363.00 um, into the 59 um
pocket beside ``u_ref_bank5``. The ring region and the capture strips hold no
point, and clusters stand only on rows, so never in a macro halo. On the rows
of build o6, every site lies within 146 um of a grid point in a straight line
(199 um Manhattan), the farthest in the east gap of row 2, west of the strip.
The spare check (``scripts/check_spares.py``) measures the distance from every
standard cell to the nearest cluster centre on the final layout:
144.3 um on build q5 (runs/q1).

Clusters. A cluster stands on two rows around its point, with two sites
between cells, the padding that detailed placement keeps on each side of a
cell. Where the two rows at the point do not take the whole
footprint, or a region or another cluster is in the way, it takes the nearest
place that fits, searched outward from the point. The logic is legalized
around the clusters afterwards.

.. list-table::
   :header-rows: 1

   * - Row
     - Instances
     - Cells
     - Width (um)
   * - A
     - ``spare_NNN_flop``
     - ``sg13g2_sdfrbpq_1``, scan flip-flop with reset
     - 16.80
   * - A
     - ``spare_NNN_mux``
     - ``sg13g2_mux2_1``
     - 4.80
   * - A
     - ``spare_NNN_delay``
     - ``sg13g2_dlygate4sd3_1``, hold delay cell
     - 4.32
   * - A
     - ``spare_NNN_tie``
     - ``sg13g2_tielo``
     - 1.92
   * - B
     - ``spare_NNN_inv_a``, ``spare_NNN_inv_b``
     - ``sg13g2_inv_2``
     - 1.92 each
   * - B
     - ``spare_NNN_nand_a``, ``spare_NNN_nand_b``
     - ``sg13g2_nand2_1``
     - 1.92 each
   * - B
     - ``spare_NNN_nor_a``, ``spare_NNN_nor_b``
     - ``sg13g2_nor2_1``
     - 1.92 each
   * - B
     - ``spare_NNN_aoi``
     - ``sg13g2_a21oi_1``
     - 2.40
   * - B
     - ``spare_NNN_xor``
     - ``sg13g2_xor2_1``
     - 3.84
   * - B
     - ``spare_NNN_buf``
     - ``sg13g2_buf_4``
     - 3.84

The 13 cells of a cluster take 186.9 um2 and a footprint of about 31 by
7.56 um. The 122 clusters take 22,800 um2, 2.8% of the 825,666 um2 of cells
of release 1.0, and add 0.45 points to its utilization.

Every input of a cluster, the flop's clock and reset included, is tied to the
cluster's own tie cell (net ``spare_NNN_tie_lo``), and every output is left
open. The cells and the tie net are dont_touch, so that no repair removes or
resizes them. The clusters are placed FIRM, so that detailed placement and
the repairs that follow, which move cells to make room, keep the grid as
derived. With its clock pin tied off, the spare flop is no sink of any tree,
and the tree builder leaves it alone. Spare flops are on no scan chain. The
chain targets (16 chains within 2% of the mean length, no hop over 200 um)
count the functional flip-flops only.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change on the 1.1 base may redraw Metal1 to TopMetal2 and the
vias Via1 to TopVia2. Every base layer stays as it is (Activ, GatPoly, the
implants, the wells and Cont), and so does every cell, fillers included,
with the Metal1 inside it. In this block the change redraws the signal
wiring on Metal2 to Metal5 and the vias that it needs, with the Metal1
landing of each Via1 on a rewired pin, because Metal1 serves only the cell
pins and rails, and TopMetal2 is the chip's. Revision 1.2 changed Metal1 to
Metal5 and Via1 to Via4 in this way. Its sign-off configuration, at commit
2928385, held it to this with a frozen comparison of its final layout
against the 1.1 database that keeps the base layers (the same cells in the
same places), so a cell that the change added or moved would have failed
there.

A spare gate is taken by cutting its input wires from the tie net and
routing its inputs and output to the logic. The cluster has only a tie-low
cell, so an input that must sit high takes the output of a spare inverter
of the cluster or a nearby tie-high net. The buffer drives a long wire or a
heavy load, and the hold delay cell mends a hold miss that the change
causes, on the failing path near its endpoint. Antenna diodes are cells, so
a metal-only change mends an antenna fault on its new wiring by a jump to a
higher layer near the gate, never by a diode.

The spare flop needs a clock, a reset and a decision on scan:

* Clock. ``CLK`` moves to the output net of a nearby leaf buffer of the tree
  that the new logic runs on (gated or not), one that drives fewer than
  eight sinks, the Liberty fanout limit. The tree builder keeps at most
  seven sinks on a leaf (section Clock tree), so every leaf has room for
  one, and the spare check reports the distance from each spare flop to the
  nearest such leaf of ``clk``. Timing then checks setup, hold and skew with
  the new sink at both corners.
* Reset. The spare flop sits in reset now, since ``RESET_B`` is tied low. As
  on the functional flops, ``RESET_B`` goes to a tie-high net, and the
  synchronous reset of the flop's domain (``func_rst`` or ``core_rst`` for
  ``clk``) comes onto ``D`` through a spare gate, wired from the nearest
  buffer of that reset net. Only the TAP resets asynchronously, so a spare
  flop on ``tap_tck`` takes ``tap_trst_n`` on ``RESET_B`` instead.
* Scan. Either the flop stays off the chains with ``SCE`` and ``SCD`` on the
  tie net, which costs the faults that only it would observe, and the
  change's record states them. Or it joins the nearest chain between two
  neighbours on the same clock: the upstream neighbour's ``Q`` goes to its
  ``SCD``, its ``Q`` to the downstream neighbour's ``SCD``, and its ``SCE``
  to the ``scan_en`` net at its nearest buffer. The chain description and
  the scan chain view are then written again with the new lengths, which
  must stay within the chain targets.

The 150 um reach is a property of the 1.1 base, where no spare is in use,
and is checked there. A change takes its cells from the clusters nearest
its logic, which leaves the cells around them farther from the next free
spare. On a changed layout the spare check therefore measures, kind by kind,
the straight-line distance from every standard cell to the nearest spare of
that kind still unused, and holds it to 356 um. This bar allows a change to
take cells from four neighbouring clusters at a band corner, the worst place
for them. With columns at a pitch of 178.08 um and rows at 137.67 um, the
four clusters nearest the corner stand at (89.04, 68.84), (267.12, 68.84),
(89.04, 206.51) and (267.12, 206.51) um from it, and a cell at the corner
then has its nearest free cluster at (89.04, 344.17) um:

.. code-block:: text

   one cluster in use    sqrt(89.04^2 + 206.51^2) = 224.9 um
   four clusters in use  sqrt(89.04^2 + 344.17^2) = 355.5 um

With every cell of clusters 054, 055, 072 and 073, the four nearest
(89, 1,063) um, marked as in use on build q5, the farthest cell is 319.7 um
from a free flop and 327.1 um from a free buffer, the largest of the ten
kinds. For every unused spare flop the check also lists the nearest net of
the ``scan_en`` tree and the nearest net of the ``func_rst`` or ``core_rst``
tree that drive fewer than eight loads, and the distance to their nearest
pin.

Spares in use
~~~~~~~~~~~~~

Revision 1.2 takes cells from the four clusters nearest the intake's
handshake logic, which stands at the west edge of band N (about x = 4 to
22 um, y = 1,047 to 1,062 um). Each cluster gives one of the four new flops
and the gates on its ``D`` input; the rest of each cluster stays tied off.
The change's table (``eco/rev12/connections.txt``) gives every pin, and
``eco/rev12/spare_use.txt`` lists the cells for the checks. Both stand at
commit 2928385, from which release 1.2 was built.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Place of the flop (um)
     - Register
     - Cells taken
   * - 054
     - (72.96, 1,058.40)
     - ``cur_head_q``
     - ``flop``, ``inv_a``, ``nand_a``, ``nor_a``
   * - 055
     - (251.04, 1,058.40)
     - ``cur_skip_q``
     - ``flop``, ``nand_a``, ``nor_a``, ``nor_b``
   * - 072
     - (72.96, 1,198.26)
     - ``ref_head_q``
     - ``flop``, ``nand_a``, ``nor_a``
   * - 073
     - (251.04, 1,198.26)
     - ``ref_skip_q``
     - ``flop``, ``nand_a``, ``nor_a``, ``nor_b``

The inverter of cluster 054 gives the complement of the waiting state (no
reset and no field) to the ``D`` gate of all four flops, which is their
synchronous reset. Each flop takes a leaf of ``clk`` that drove seven sinks,
a tie-high net of the functional flops nearby on ``RESET_B``, a ``scan_en``
net of six or fewer loads on ``SCE``, and the chain link beside it (four
links on chains 2 and 3, which grow to 418 flops). No delay cell was needed
for hold and no antenna fault arose, so the clusters' delay cells and
buffers are all still free.

IDCODE tie pairs
~~~~~~~~~~~~~~~~

Bits 31 to 1 of the IDCODE come from 31 pairs of tie cells in
``u_tap.u_idcode``, one ``sg13g2_tiehi`` and one ``sg13g2_tielo`` a bit, of
which only the cell that gives the bit's value is connected. Synthesis and the
floorplan keep both cells of every pair. After global placement the 31 pairs
are set FIRM in a bank of eight rows, four pairs a row in bit order, at the
nearest free place to the centre of the connected cells, which the placer had
pulled to the TAP's capture logic (``flow/idcode_ties.tcl``). The high cell of
a pair stands left of the low cell, two sites apart. Via1 is drawn only on the
connected cell's pin, so a bit is flipped by moving the end of its wire and
its Via1 to the other cell, 2.88 um away, which changes Via1 and the wiring
above it only. When the pairs were left to the detailed placer beside their
connected cells, it moved all but 3 of the 31 open cells away from their
partners (first placement of build q1). A later revision can change the
version ``[31:28]`` or the manufacturer code ``[11:1]`` this way, on the metal
and via layers alone.

Power grid
----------

The grid and its supply pins are described in *Power and IR drop*, section
The grid. It uses Metal1 rails, TopMetal1 straps and, over the SRAMs,
Metal5 straps. The side halo of the macros keeps the rails out from under
the TopMetal1 straps that take the SRAM grid's vias (section Rows and
bands).

