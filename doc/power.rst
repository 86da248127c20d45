Power and IR drop
=================

The block draws its supply through ten TopMetal1 pins, five a rail, that the
chip reaches from TopMetal2 along the north and south edges. Behind them the
grid uses only Metal1 rails, TopMetal1 straps and, over the SRAMs, Metal5
straps. Every figure on this page is at the typical corner (1.2 V, 25 C),
and the SRAM figures rest on the typical Liberty models of the macros alone,
so they are estimates.

The grid
--------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - Metal1
     - follow-pin rails
     - 0.44
     - 3.78, the cell rows
   * - TopMetal1
     - north-south straps over the whole block, VDD and VSS alternating
     - 16
     - 60 a pair, so a strap every 30
   * - TopMetal1
     - supply pins, bars along the north and south edges
     - 196 long, 20 deep
     - ten places
   * - Metal5
     - east-west straps over each SRAM, across its ``VDD!``, ``VDDARRAY!``
       and ``VSS!`` pins on Metal4
     - 3
     - 30 a pair

A rail reaches every TopMetal1 strap of its net that it crosses, so every
60 um, through a via stack with Metal2 to Metal5 pads. Via1 to Via4 are
20 ohm a cut, and each stack has four cuts on each of them and four TopVia1
cuts, about 21 ohm in all. The stacks carry tens of microamps each, so a
larger array would buy little and block more tracks. Over an SRAM the
TopMetal1 straps land on the Metal5 straps with 54 TopVia1 cuts, and the
Metal5 straps reach each Metal4 supply pin of their net with 36 Via4 cuts.
The bands between the SRAM rows have no Metal5 straps. A Metal5 strap there
would have to fit between the stack pads of two rails, and with a TopMetal1
strap of each net every 60 um the rails carry the local current well
enough.

The pins are planned at ten places spread evenly along the width, at one
twentieth of it and then every tenth, and each is centred on the four
TopMetal1 straps of its net nearest its place. The rails alternate from place
to place, and each rail alternates between the north and south edges. The
centres in the final layout (build o6):

.. code-block:: text

   place   1    2    3    4    5    6    7    8    9    10
   x (um)  140  470  800  1130 1460 1790 2060 2390 2720 3050
   rail    VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS
   edge    N    S    S    N    N    S    S    N    N    S

Each pin joins the four straps of its net nearest its place, and the straps
of the other net stop 2 um short of it. The chip's TopMetal2 tap must cover
the whole pin, as the check below assumes. Neighbouring pins on one edge are 74 um apart at the
closest.

The grid takes these routing resources:

.. list-table::
   :header-rows: 1

   * - Layer
     - Taken by the grid
     - Old grid (Metal4 straps)
   * - TopMetal1
     - 53% of the area. No signal uses TopMetal1, and the kit allows 25 to
       70%.
     - 22%
   * - Metal5, bands
     - none
     - 4 um straps every 34 um, about 14% of the tracks
   * - Metal5, over the SRAMs
     - 3 um straps every 15 um. 607 of the 916 tracks over rows 2 and 3
       stay free for the pass-through bus, whose pin script asks for 272.
     - the same
   * - Metal2 and Metal4, bands
     - a 1.43 um stack pad every 30 um, about 7% of the tracks
     - 10 um stacks and 10 um Metal4 straps every 45 um, about 23%

The IR limit
------------

The static drop must stay within the sign-off limit (``ir_drop_pct``, 2% of
1.2 V, so 24 mV) on each rail, with every instance drawing 1.25 times its
peak power. For the peak we take the SRAMs in BIST and the logic at its
functional estimate together. During BIST the function is held in reset, so
this sum covers both the BIST case and the functional one with room to
spare.

SRAM power in BIST
------------------

March C- runs on all 15 macros at once, one operation a ``clk`` cycle at
120 MHz, through their BIST ports. Its six elements make ten operations a
word, five reads and five writes. In the four read-write elements every write
puts the opposite of the word just read, so every data pin of a macro flips
on eight of the ten operations. The function port sees its clock with
``A_MEN`` low and draws nothing.

The energies come from the ``internal_power`` tables of the typical Liberty
(pJ a toggle): the rising edge of ``A_BIST_CLK`` with a read or a write
selected, and a toggle of each ``A_BIST_DIN`` bit, taken as the mean of its
rise and fall.

.. list-table::
   :header-rows: 1

   * - Quantity
     - 512x64
     - 512x32
   * - Read on ``A_BIST_CLK`` (pJ)
     - 68.90
     - 36.01
   * - Write on ``A_BIST_CLK`` (pJ)
     - 80.02
     - 42.32
   * - All data pins flipping (pJ)
     - 64 x 0.164 = 10.52
     - 32 x 0.082 = 2.63
   * - Mean a cycle, (5 read + 5 write + 8 data) / 10 (pJ)
     - 82.87
     - 41.27
   * - Power at 120 MHz (mW)
     - 9.94
     - 4.95
   * - Macros
     - 10
     - 5

All 15 macros draw 10 x 9.94 + 5 x 4.95 = 124.2 mW, of which the data pins
make 11.4 mW and the clock pins the other 112.8 mW. Address, enable and
leakage power are below 0.1 mW for all macros together and are left out.

Logic power
-----------

The logic's power is the static timing tool's estimate on the placed or
routed design with the function constraints and the typical libraries. With
the workload's activity file it uses that. Without it, every input port
toggles 0.2 times a ``clk`` cycle and the tool propagates the activity
through the logic. On the first placement (45,220 instances, before the clock
tree) this gave 38.3 mW with the router and 62.4 mW with OpenROAD on the
same design, so the logic figure is the least certain term. The placement
with scan flip-flops and stitched chains (46,825 instances) gives 95.8 mW with
the router, so that placement is now the larger case.

.. list-table::
   :header-rows: 1

   * - Term
     - First placement (mW)
     - Scan placement (mW)
   * - SRAMs in March C-
     - 124.2
     - 124.2
   * - Logic
     - 38.3
     - 95.8
   * - Sum
     - 162.5
     - 220.0
   * - Analysed, times 1.25
     - 203.1 (169 mA a rail)
     - 275.0 (229 mA a rail)

Function power
--------------

Function power is the sign-off power check's figure for the bench's
workload run (``+test=workload +case=r1 +ring``, two fields of case r1 with
the ring settings update), on the final netlist with extracted parasitics at
the typical corner. Its sources run at full rate, so the run's length is set
by the block and the energy over it is the figure that a power change must
lower. Release 1.3 (build f9, sign-off run s16) against the baseline of
revision 1.3 (build f7, run s15), whose function is that of release 1.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline, s15
     - Release 1.3, s16
     - Goal
   * - ``workload_energy_nj``
     - 1,671,311
     - 950,346 (56.9%)
     - at most 1,420,614 (85%)
   * - own estimate (nJ)
     - 1,967,098
     - 1,428,699 (72.6%)
     - at most 1,672,034 (85%)
   * - ``power_mw``
     - 107.90
     - 61.35
     - none
   * - ``workload_ns``
     - 15,489,536
     - 15,489,536
     - none
   * - internal / switching / leakage (mW)
     - 84.38 / 23.38 / 0.14
     - 41.98 / 19.24 / 0.14
     -
   * - macro / sequential / clock / combinational (mW)
     - 42.08 / 40.72 / 13.63 / 11.47
     - 15.03 / 24.52 / 10.80 / 11.01
     -
   * - reference SRAM reads
     - 10,183,920
     - 6,752,918
     -

The workload is 1,858,595 ``clk`` cycles in both, so block cycles (451) and
fit cycles (10,765) did not move, and the energy fell as the mean power did.
The own estimate prices each SRAM access at the Liberty's energy for its
state and keeps the rest of the sign-off figure (section SRAM energy in the
sign-off figure); ``make energy-check`` holds it to its bound. Release 1.2
(run s14) drew 108.69 mW, 1,683,582 nJ, on the same workload.

``make power-breakdown`` splits the figure of a sign-off run by unit and by
kind (``scripts/power_breakdown.py``). Each top-level instance is a unit.
Synthesis keeps the unit's name on its registers only, so the unnamed
combinational cells are given to the unit whose registers their outputs
reach, through the final netlist. The clock tree holds the tree's buffers,
every clock gate and its copies (89 gates and 235 copies in 1.3, the 30 of
the SRAM wrappers in the baseline), and each SRAM group is a row of its own.
The SRAM reads and writes are counted from the workload's activity on the
final netlist, the duty of each macro's ``A_REN`` and ``A_WEN`` times the
cycles, which is exact here because every macro clock is gated by its
enable. With ``POWER_BASELINE`` it puts a run beside an earlier breakdown of
the same workload: the tables below give run s16 beside s15, whose
breakdown is committed as ``doc/generated/power_breakdown_s15.json``.

.. include:: generated/power_breakdown.rst

Baseline of revision 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

The baseline of revision 1.4 is the function of release 1.3 with IDCODE
version 5, laid out with the flow of 1.3 (build f11, sign-off run s19). The
one changed tie connection moved the placement, and the tree builder then
built a tree of ``clk`` with 2,323 cells in the tree row against 2,735,
which draws 9.64 mW against 10.80 mW. The workload's energy is 928,847 nJ by
the sign-off figure and 1,407,204 nJ by the own estimate, both under the
bounds of 1.3. At the lock step the locked limits gain a goal that holds the
sign-off figure to at most this baseline's. The tables below give run s19
beside run s17, a power-only sign-off run on a rebuild of release 1.3
(commit ``29eae9e``) whose figures equal those of s16 to the last digit.
Both breakdowns are committed (``doc/generated/power_breakdown_s17.json``
and ``_s19.json``).

.. include:: generated/power_breakdown_1_4.rst

SRAM energy in the sign-off figure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An SRAM's energy sits on the rising edge of ``A_CLK``, with a value for each
state of ``A_MEN``, ``A_REN`` and ``A_WEN`` (68.9 pJ for a read of a 512x64
macro). The power check weights each state by the product of those pins'
duties, as if they were independent, while the macro clock runs only when
``A_MEN`` is high. A reference bank, enabled in 92% of the cycles, is
charged 58.3 pJ an access, and a current bank, enabled in 46%, 15.5 pJ.
Priced at the Liberty's values, the SRAM accesses of the workload come to
947,514 nJ against the sign-off figure's 651,726 nJ, about 19 mW more
(own estimate, in the tables above). Two things follow for the power work.
The real energy of the current strip's reads is about 15 mW, not 3.5 mW.
And because the figure grows about as the cube of a macro's enable duty, a
change that enables a bank less often is credited with more than it saves.
Each SRAM fix is therefore recorded with both the sign-off figure and the
own estimate. In release 1.3 a reference bank is enabled in 61% of the
cycles, and the sign-off figure of the reference reads fell to 30% of the
baseline's where the own estimate fell to 67%.

Causes, ranked
~~~~~~~~~~~~~~

The causes below were ranked on the baseline's tables (run s15), before any
fix.

The plan's causes against the s15 tables. Every gain is an estimate, for the
same workload and cycles, in mW of the sign-off figure, with the own SRAM
estimate in parentheses where it differs. The target is 15% of the energy,
about 16.2 mW at the same cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 40 14 24

   * - Cause
     - What the tables show
     - Gain (estimate)
     - Fix
   * - Idle units clocked every cycle
     - The fit's 1,512 registers draw 7.29 mW with 0.0003 output toggles a
       cycle, since fit and solve run about 10,800 cycles a field. The
       output, histogram, BIST, observe and intake registers add 2.6 mW more
       at under 0.01 toggles a cycle. Their clock leaves carry about 30% of
       the tree's 10.5 mW of net switching. No register outside the SRAM
       wrappers sits behind a clock gate.
     - 9 to 12
     - A gate for each of these units, enabled while it works, behind the
       scan wrapper with ``scan_en`` on its test enable.
   * - Reference reads on all six banks
     - 38.61 mW (45.65 mW own) for 10,183,920 reads, every bank enabled in
       92% of the cycles. A read enables all six banks whatever words the
       lanes need.
     - 11 to 15 (11 to 15 own), credited with more by the sign-off figure
     - Enable only the banks whose words the offset's lanes use.
   * - Registers that hold, in units that work
     - u_search has 832 enable registers (3.81 mW), u_intake 249
       (1.11 mW), u_ref_strip 118 and u_cur_strip 100 (1.07 mW together),
       each clocked in every cycle whether it loads or not.
     - 2 to 4
     - Clock gates on the enables of the wider register groups.
   * - Current block read for every pass
     - 3,394,560 reads, 832 a block, for a block of 16 words. 3.47 mW in the
       sign-off figure, 15.4 mW own.
     - 1 to 3 (12 to 14 own), less the store's own power
     - A store of the block in registers, loaded once a block, at about
       106,000 um2 (utilization near 56%).
   * - Data that toggles unused
     - The search's logic outside its registers draws 3.45 mW and the
       reference word assembly's 2.09 mW.
     - 1 to 2
     - Hold the adder-tree operands of idle lanes and passes.
   * - Physical
     - Clock tree 13.63 mW (1,856 cells), repair buffers 3.96 mW (7,072
       cells), port buffers 0.89 mW.
     - 1 to 2
     - Fewer tree levels and shorter leaves once gates are in; repair with
       power recovery on paths with room.
   * - SRAM pins toggling while disabled
     - Address and data pins of the macros draw under 0.2 mW in all.
     - under 0.2
     - None.

Fixes of revision 1.3
~~~~~~~~~~~~~~~~~~~~~

The first three causes were fixed in their order, each at its cause
(specification, section Power recovery), and each was measured alone on a
routed database with the sign-off power check against the one before
(runs/v1):

.. list-table::
   :header-rows: 1

   * - Fix
     - Run
     - Sign-off figure
     - Own estimate
   * - Clock gates of the idle units and the intake's streams
     - v2 against s15
     - -189,984 nJ (-12.27 mW)
     - -190,018 nJ
   * - Reference bank selection
     - v3 against v2
     - -454,880 nJ (-29.37 mW)
     - -272,628 nJ (-17.60 mW)
   * - Clock gates of the working units' register groups, strip stages and
       SAD lanes
     - v4 against v3
     - -76,101 nJ (-4.91 mW)
     - -75,753 nJ (-4.89 mW)

The idle units came out as ranked (9 to 12 mW estimated, 12.27 measured,
with the tree's leaves behind the gates). The bank selection saved more
than ranked, because the workload's search reads use fine offsets 0 and 4
almost only, so a read needs four banks rather than the 4.5 of uniform
offsets, and the sign-off figure credits it with 1.7 times its own-estimate
gain. The operands of idle lanes are held by the lane gates of the third
fix. The tree's gate copies (floorplan document, section Clock tree) cost
about 1 mW of clock power in the third fix.

Both goals were met after the second fix. Repair with power recovery on
paths with room was tried on the third (run v5): it changed no cell, since
the flow's setup repair already sizes cells down on paths that meet, and it
was not taken. A register of release 1.3 stands 31 to 38 cells below the
``clk`` port, most of them inverters of the repeater trunk that spans the
die, and the gates do not set that depth (runs/v1, section Clock tree
levels). The count comes from the timing graph of a rebuild of build f9
(``make clock-figures``). The other levers were weighed and left: the block store (12
to 14 mW on the own estimate, at about 106,000 um2 and a utilization near
56%) and the SRAM pins (under 0.2 mW). The reference strip's
lane and window registers (10.6 mW with their logic) load in every cycle of
a round and are the largest unit left, after the current strip's reads
(239,097 nJ own, 3.47 mW in the sign-off figure).

Drop budget
-----------

The budget splits the 24 mV into 12 mV for the spread from the pins through
TopMetal1 and Metal5, 6 mV for the via stacks and the SRAM straps, and 6 mV
for the rails. At the first placement's design point (203 mW analysed,
169 mA a rail, 129 mA of it in the SRAMs) the grid gives:

.. list-table::
   :header-rows: 1

   * - Part
     - Estimate
     - Budget (mV)
   * - Spread: a pin carries 34 mA into four straps, 8.5 mA each. A strap is
       1.31 mohm/um, 2.07 ohm over the full height, and with the current
       drawn evenly along it the far end is I R / 2 below the pin.
     - 8.8 mV
     - 12
   * - Stacks: 40 mA of logic over about 91,000 um of rail of each net is
       0.44 uA/um, so a stack feeds 26 uA through 21 ohm. The SAD lanes
       draw about ten times the mean.
     - 0.6 mV, 6 mV in the lanes
     - 6
   * - SRAM straps: a 512x64 macro draws 10.4 mA a rail over about 78
       TopVia1 arrays and 400 (VSS) to 800 (VDD) Via4 arrays.
     - under 0.1 mV
     - (in the 6 above)
   * - Rails: 0.307 ohm/um fed from both ends every 60 um, j r L^2 / 8.
     - 0.06 mV, 0.6 mV in the lanes
     - 6

The spread is the largest part, as it was with the old grid, where each pin
fed a single 10 um strap. The estimate is a bound for the straps on a pin.
The others get their current through the SRAM straps and the rails, and
every strap is also fed from the other edge. The static analysis below finds
9.9 mV at most, against the 10 to 15 mV that the sum above allows. At the
scan placement's 229 mA every part grows by a third, and the spread estimate
reaches 11.9 mV.

The check
---------

``scripts/ir_bist.tcl`` reads the DEF named by ``IR_DEF`` with the technology,
cell and SRAM LEFs and the typical Liberty, sets every instance's power as
above, covers each supply pin with square voltage sources as wide as the pin
is deep and solves each rail. It prints the worst drop of each rail in mV
and in percent of 1.2 V, with the node where it occurs, and fails when
either rail is over the limit, or when the design has other than 15 SRAMs or
five TopMetal1 pins a rail. The router runs it, for example from make with
the router command of the tools include:

.. code-block:: make

   IR_DEF=$(RESULTS)/3_place.def IR_OUT_DIR=$(BUILD)/ir_bist \
     $(PNR_RUN) scripts/ir_bist.tcl

``IR_SAIF`` and ``IR_SAIF_SCOPE`` give the workload's activity, and
``IR_POWER_SCALE`` multiplies every power once more. At 10 the check must
fail, which shows that it can (8.24% and 8.31% on the first placement).

The platform's wire values, which the check needs for the logic's power,
overwrite the resistance of Metal1 to Metal5 and of their vias in the
technology with next to nothing (Metal1 from 0.135 to about 1e-9 ohm a
square, Via1 from 20 to 0.002 ohm a cut). The check therefore puts the LEF
values back before it solves the grid, so that it uses the same resistances
as sign-off.

Results
-------

The grid was built at the floorplan stage, and its supply wires and pins were
then put into the DEFs of the two placements in place of the old grid, so
the cells sit where the placer left them. Drop in percent of 1.2 V:

.. list-table::
   :header-rows: 1

   * - Grid, resistances
     - First placement, VDD
     - VSS
     - Scan placement, VDD
     - VSS
   * - Old, platform wire values (first report)
     - 2.42
     - 2.15
     - 2.69
     - 3.37
   * - Old, LEF
     - 1.51
     - 1.53
     - 1.83
     - 1.97
   * - New, LEF
     - 0.82
     - 0.83
     - 1.00
     - 1.15

The first report's figures came from the wrong resistances described above
and are void. With the LEF values the old grid met the limit on the first
placement, but it failed the layer rule with its Metal4 straps, and on the
scan placement VSS came within 0.03 points of the limit.

The drop did build up between the pins and the straps, as the first report
found, because each pin fed a single 10 um strap. To separate the two
changes, each grid was also built straight on the placed DEFs with either
kind of pin. The old pins then land on slightly different straps, so the
first row differs a little from the table above.

.. list-table::
   :header-rows: 1

   * - Grid, pins
     - First placement, VDD
     - VSS
     - Scan placement, VDD
     - VSS
   * - Old, on one strap
     - 1.44
     - 1.41
     - 1.75
     - 1.79
   * - Old, on four straps
     - 0.93
     - 0.78
     - 1.10
     - 1.00
   * - New, on one strap
     - 1.30
     - 1.68
     - 1.83
     - 2.47
   * - New, on four straps
     - 0.82
     - 0.83
     - 1.00
     - 1.15

So the pins bring the gain. With the same pins the new grid comes within
0.15 points of the old one, without Metal4 and with the fewer tracks given
above. Its VSS drop on the scan placement is the one figure that grew, because
the bands lost their Metal5 straps. In a trial, Metal5 straps 1.7 um wide
between two rails, every 34 um, brought it to about 0.95%. They are the
first step should the logic power grow again, and each must keep 1.4 um from
the centre of the rail below it, or the grid generator drops that rail's
stacks. On the new grid the worst nodes
are:

.. code-block:: text

   first placement
   VDD   9.88 mV  0.82 %  u_hist_bank.u_macro/VDD! at (2941, 163) um
   VSS   9.97 mV  0.83 %  _48521_/VSS at (2032, 551) um
   scan placement
   VDD  12.04 mV  1.00 %  output9682/VDD at (3149, 261) um
   VSS  13.78 mV  1.15 %  u_search.g_lane\[5\].g_other.u_lane.sum_q\[8\]$_DFF_P_/VSS at (870, 401) um

The VDD worst case lies at the east end of row 4, far from the VDD pins at
places 7 and 9, and the VSS one in band S, where the lanes and the fit are
densest. check_power_grid finds each net in one piece, and every one of the
2,520 supply pin shapes of the 15 SRAMs meets a Via4 of its net.

The rails of the rows that touch the north and south edges (in the gaps of
row 1 and the opening of row 4) lie half outside the die, as with the old
grid, and their stacks take 14 TopMetal1 strap ends up to 0.63 um past the
edge.

On the routed layout at RTL freeze (run s4 and ``make ir-bist`` on the same
build), the grid gives:

.. list-table::
   :header-rows: 1

   * - Case
     - VDD
     - VSS
   * - Sign-off, functional workload (107.4 mW at the typical corner)
     - 0.32% (3.8 mV)
     - 0.34% (4.1 mV)
   * - ``ir_bist.tcl``, 1.25 times BIST power
     - 1.16% (13.9 mV)
     - 1.21% (14.5 mV)

The grid passes sign-off's DRC and LVS. The power of the clock tree is part
of sign-off's workload figure (13.4 mW in s4).
