Design review
=============

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through it and reported the faults below, each
with its failing case. A second reading of the plan added the cases S1 to S5.
The scan isolation of the stream inputs, added at RTL freeze, had the same
review and gave T1 to T4. The observe registers that T1 asked for were
reviewed by a reviewer who had no part in them, from the requirements, the
specification and the change alone, and gave U1 to U13. The plan of
revision 1.1 (edge rows, spare cells, IDCODE tie pairs) was reviewed before
the change and gave V1 to V5, and the change itself was reviewed by a
reviewer who had no part in it, from the requirements, the specification and
the change, and gave W1 to W9. The plan of revision 1.2, the first metal-only
change, was reviewed before the change and gave X1 to X5, and the change was
reviewed by a reviewer who had no part in it, from the requirements, the
specification and the change, and gave Y1 to Y9. The plan of revision 1.3,
a power recovery on new base layers, was reviewed by a reviewer who had no
part in it and gave Z1 to Z5. Its change plan (the specification, section
Power recovery) was reviewed before the RTL by a reviewer who had no part in
it, from the requirements, the specification and the interface document
alone, and gave Z6 to Z11. The plan of revision 1.4, a distribution of
``clk`` designed for the floorplan, was reviewed by a reviewer who had no
part in it and gave K1 to K5. Its change plan (floorplan document, section
Clock tree) was reviewed before the flow changed by a reviewer who had no
part in it, from the requirements and the plan, who worked cases through it,
recomputed its budgets from the kit's slow Liberty and built trial trees on
the baseline's placement, and gave K6 to K13. K14 came from the cell count
of the clock paths on a rebuild of release 1.3.

Each row names the test or run that covers it. The rows up to W9 have run on
the present design. X1 to Y9 concern the metal-only change of release 1.2,
and their tests ran on release 1.2 (build f6 of commit ``2928385``), where
the make targets of the change still stand. Z1 to Z11 are covered by the
runs of revision 1.3 named in their rows. K1 to K14 are covered by the
baseline of revision 1.4 where their rows say so, and otherwise by the runs
of its release.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Six candidates of one line parity and far apart take six rounds with
       one current word a cycle: 512 cycles a block, over 480.
     - high
     - The current strip gives an even and an odd line word each cycle, so a
       candidate of equal parity runs rotated by one row.
     - Bench run ``test=workload case=r1``: 343 blocks of its second field
       have six candidates of one parity at least 32 samples apart, every
       vector equals the model's, and ``block_cycles`` is 451.
   * - R2
     - Reading the edge line for lines outside the picture puts two
       candidates' reads on one line in block rows 0 and 33.
     - medium
     - Edge lines are copied into the ring slots of the missing lines.
     - Bench run ``test=held case=r2`` (vectors above the picture in block
       row 0 and below it in block row 33, equal to the model's).
   * - R3
     - With an odd best vertical offset the refinement keeps both triples
       busy, so the next block row cannot load.
     - low
     - The reference strip loads only between block rows.
     - Case ``vpan`` (three fields of a one-line vertical pan) in
       ``make bench-long``: every row starts, ``block_cycles`` 451. It is not
       among the seven runs of the sign-off bench, for their time budget.
   * - R4
     - A BIST toggle restarts BIST after ``rst_n`` alone, and ``tap_trst_n``
       alone starts one in mid-field.
     - high
     - BIST_RUN is a level in a ``tck`` register, cleared in
       Test-Logic-Reset; a core reset takes it as seen.
     - Bench run ``test=bist case=static``: BIST, then ``rst_n`` alone with
       a transfer in the first cycle after it, no new run; ``tap_trst_n``
       during BIST aborts it.
   * - R5
     - A settings toggle makes the effect of a ring or core reset depend on
       how many updates came before.
     - medium
     - The core copies the held word after a seen change, ignores the flag
       during a ring reset and reloads at the end of its own reset.
     - Bench run ``test=workload +ring``: an update, then ``ring_rst_n``
       alone, and the settings stay.
   * - R6
     - BIST starting during a round switches ``A_BIST_EN`` while ``A_MEN``
       is high.
     - medium
     - The BIST controller holds both enables low two cycles around every
       change; the wrappers assert the rule.
     - The wrapper assertion in every run; ``test=bist`` starts BIST in
       mid-search and expects all 15 macros to pass, and the sign-off's bist
       mode times the BIST read path.
   * - R7
     - Refinement beyond the left or right picture edge reads another line or
       an unwritten word in the first field.
     - medium
     - Columns outside the picture repeat the edge sample.
     - Bench run ``test=case case=r7`` (first field, block rows 0 to 3);
       the four-state reset check on the RTL and the final netlist.
   * - R8
     - The size table left out ties and trees, so the placed count is above
       the plan.
     - medium
     - The plan counts them and derives the outline from measured area.
     - Synthesis and placement counts in the run records (runs p2, f1 and
       l1); utilization is 55.2% after routing and is open until RTL freeze.
   * - R9
     - An absolute window of -4 to +4 lines misses a refinement around a
       candidate at +2.
     - medium
     - The 24-line strip holds lines ``8r-8`` to ``8r+15``; vectors reach
       +/-8 lines.
     - Bench run ``test=case case=r9`` (440 blocks of the first field reach
       +6 lines through a candidate at +2 or more).
   * - R10
     - More lanes than 8 read as logic added to reach a size.
     - not adopted
     - The lane count is the requirements' sizing parameter and serves the
       function.
     - Lane count record l1 in ``runs/``.
   * - S1
     - A reset or BIST near the end of a field leaves the two streams one
       field apart.
     - high
     - A field starts only when both streams offer their first word together.
     - Bench run ``test=resets case=flat``: after ``rst_n`` the current
       stream still offers 20 to 40 words of the old field, which are
       dropped, and both streams restart together.
   * - S2
     - The outputs have no field marker, so the interpolator loses its place
       after a reset.
     - high
     - ``vec_first`` and ``mdl_first`` mark the first word of a field's
       vectors and of a model.
     - Every bench run checks the framing.
   * - S3
     - A ring reset alone after an odd number of updates overwrites the
       core's settings.
     - medium
     - The ring reset is synchronized into ``clk``; while it is active the
       core takes the flag as seen and drops a pending copy.
     - Bench run ``test=ring``.
   * - S4
     - A singular normal matrix has no defined fit result.
     - medium
     - Below a determinant of 2^24 the passes end and the last solved model,
       or the seed, is sent, with status bits.
     - Bench run ``test=stress case=singular`` (det 1,009,490: the seed is
       sent with status bits 3 and 4); the model's unit tests.
   * - S5
     - Horizontal vectors have no limit and ties no rule, so vectors drift
       in a flat picture.
     - medium
     - Candidates are clamped to +/-32, refinement to +/-8; ties keep the
       lower candidate and the position nearest the centre.
     - Case ``flat`` over three fields in ``make bench-long`` (every vector
       stays zero); the first rows after each restart in ``test=resets``;
       the model's unit tests of the tie rules.
   * - T1
     - With ``scan_mode`` high, a stuck-at fault anywhere from a ``pt_in`` or
       stream data pin to its blocking gate gives the same capture as the
       good circuit, and the chip has no other sink for those nets. The
       structural count of the final netlist of f3 gives 2,427 undetectable
       pin faults over the 264 bits (528 once equivalent faults merge).
     - medium
     - Observe registers: 33, each the parity of eight data pins, captured
       in scan and stitched into the chains. 804 pin faults remain
       undetectable, all on the blocking gates (U3).
     - ``make scan-capture`` on the final netlist (265 patterns, 0 errors)
       and its negative copy; ``make input-faults`` before and after, in the
       integration notes.
   * - T2
     - The interface document said ``pt_out`` reads zero whenever
       ``scan_mode`` is high, but with ``scan_en`` high it shows the second
       stage's chain contents.
     - low
     - The text states both cases.
     - Bench runs (``scan_en`` low, ``pt_out`` zero two cycles after
       ``scan_mode`` rises) and the scan shift run through every chain.
   * - T3
     - The function leg of each handshake input into its wrapper's
       multiplexer, and ``scan_mode`` stuck at 1 there, are never exercised
       in test (about 13 faults). These legs carry the tightest function
       paths (``ref_first`` to ``cur_ready``, +0.365 ns at the slow corner of
       a base layout).
     - low
     - None, as with any input wrapper. The integration notes list them.
     - Sign-off run s4: ``output_setup/func`` +0.309 ns, ``cur_first`` to
       ``ref_ready``.
   * - T4
     - A misplaced comment label in the top module and an unused layout SDC
       file.
     - low
     - The label moved and the file removed; the synthesized netlist is
       unchanged. The file was in fact read by the timing models of the
       views, so ``make views`` failed until it came back as
       ``constraints/model.sdc``.
     - Synthesis of the changed RTL, byte for byte equal to that of f3;
       ``make views`` and ``make views-check`` on build o6.
   * - U1
     - Nothing reads the observe registers before the scan stitch, so the
       floorplan's dead-logic removal takes them and their parity trees.
     - high
     - A floorplan hook marks the 33 registers until the scan swap.
     - Build o1b lost them (297 cells); o2 to o6 keep them, and the chain
       description holds 33 (``make scan-capture`` fails on a description
       without them).
   * - U2
     - The tester's pin edge meets 33 new endpoints in shift and capture,
       and hold repair might add delay on each pin rather than on each
       register, or before the fork on the function leg.
     - medium
     - None needed. The repair puts the hold delay between each parity tree
       and its register (184 cells before the 33 registers in build o6).
     - Sign-off run s7: hold in shift and capture met at every corner;
       function port budgets met; hold cells 3.48% of cell area.
   * - U3
     - The gain is smaller than "about 1,300": the blocking gates' inputs
       and outputs stay undetectable, and the handshake multiplexers keep
       their function legs.
     - medium
     - The remaining faults are counted and listed, with the way they were
       counted.
     - ``make input-faults``: 2,427 to 804 undetectable pin faults on the
       data pins, 528 merged classes before and after, 12 on the handshakes.
   * - U4
     - Nothing in the function reads ``parity_q``, so mutants there would
       survive the bench.
     - medium
     - Sign-off's proof replaces a mutant that changes no output; the
       capture test checks the registers at gate level.
     - Sign-off run s7: mutants 28 of 30 and 18 of 20, none in
       ``me_scan_observe``; ``make scan-capture``.
   * - U5
     - The 17 ``pt_in`` parity trees draw 136 branches out of the
       pass-through strips, which may crowd the channel mouths and lengthen
       the 4.5 ns input paths.
     - medium
     - None needed.
     - Build o6: routed with no router violation; sign-off run s7 meets
       every ``pt_in`` budget in function.
   * - U6
     - Each data pin's load grows from about 2.5 fF to 8 fF, and the
       ``cur_data`` and ``ref_data`` pins are not placed in index order, so a
       group may span its band.
     - low
     - None needed.
     - Sign-off run s7: ``cur_data`` and ``ref_data`` budgets met at the slow
       corner.
   * - U7
     - The parity trees toggle with the data in function and the registers
       are clocked with 0 at their inputs.
     - low
     - None; the estimate is under 1 mW.
     - Sign-off run s7: 108.0 mW at the functional workload, against
       107.4 mW in s4.
   * - U8
     - The registers have no reset, so they hold X until the first capture.
     - low
     - None; they drive nothing but the chains.
     - ``make four-state-gate`` on the final netlist; ``make scan-capture``
       drives every data pin.
   * - U9
     - The equivalence proof with ``scan_en`` low cannot see the registers.
     - low
     - Their presence is checked by the capture test.
     - ``make scan-capture`` fails on a chain description without them.
   * - U10
     - 33 more registers change the chains: balance, hops and the chain
       description.
     - low
     - The chains are stitched again by placement.
     - ``make scan-checks`` on build o6: 16 chains of 415 or 416, longest hop
       139.5 um; ``make scan-shift``: 26,655 shifts, 0 errors.
   * - U11
     - The interface document and the specification's units table did not
       name the observe registers or the wrappers.
     - low
     - Both added, with a table of the registers and their pins.
     - The interface document, section Scan; the specification, section
       Units.
   * - U12
     - The parameter name ``GROUP`` reads like an index, and the comments
       said more than they needed.
     - low
     - Renamed ``GROUP_SIZE``; comments cut.
     - ``rtl/me_scan_observe.sv``.
   * - U13
     - The new file was not yet tracked when the design file listed it.
     - low
     - Committed with the change.
     - The CI run from a fresh clone.
   * - V1
     - Insetting the core by one site leaves four macros at x = 0 and four
       ending at the east edge outside the core, and moving them with the
       core is build o5's 0.48 um shift (a short on Metal5 at the
       pass-through pins). The grid counts its strap offsets from the core,
       so every TopMetal1 strap and the ten supply pins would move too.
     - high
     - The core keeps the die's width, and every row that reaches the west
       or east edge is cut back by one site at that end.
     - ``make gds-inside`` (every layer of the final GDS inside the die) and
       its negative copy; ``make base-compare`` against the frame of release
       1.0 and its negative. Both pass on the release build f5 (runs/q1).
   * - V2
     - Only the version bits were planned as tie pairs. Synthesis folds the
       manufacturer field ``[11:1]`` into the capture logic, so setting the
       chip's code would need new gates, in a TAP that partly lies outside
       the spare grid.
     - medium
     - Every IDCODE bit from 31 down to 1 comes from its own kept tie pair
       in ``me_idcode``.
     - ``make spare-checks`` (``check_idcode_ties``: 31 pairs, the value
       rebuilt from the layout is 0x24D45001) and its negative; gatesim in
       sign-off reads the IDCODE through the TAP on the final netlist.
       Revision 1.2 changed the version field by metal alone (bit 28 moved
       to the high cell of its pair): ``make rev12-idcode`` rebuilds
       0x34D45001 from its layout, and gatesim reads it through the TAP.
   * - V3
     - A regular grid over the bands and channels leaves the gaps between the
       row 1 macros and the row 4 opening up to about 240 um from a cluster,
       and lands clusters inside placement regions.
     - medium
     - The grid also covers every gap between the macros of a row, and a
       point that falls in a region moves out of it.
     - ``make spare-checks``: every standard cell within 150 um of a cluster
       centre (largest 144.3 um on the release build f5), and its negative.
   * - V4
     - A metal-only change had no delay cell to mend a hold miss.
     - medium
     - Each cluster holds one hold delay cell (``sg13g2_dlygate4sd3_1``).
     - ``make census``, spare class with the mix by cell.
   * - V5
     - A tie pair with Via1 drawn only on the connected cell's pin needs a
       via change to flip a bit.
     - low
     - None; a metal-only change may change vias.
     - Revision 1.2: bit 28's Via1 and wire moved to the high cell, with
       every base layer equal (``make rev12-gds-layers``) and the frozen
       check of its sign-off run passing.
   * - W1
     - The pin placer placed 175 of the 523 signal pins elsewhere than in
       release 1.0 (build q1), since the spare clusters change the
       placement, so the chip could not take 1.1 in place of 1.0.
     - high
     - Every signal pin is placed from a table written from the 1.0 final
       DEF (``flow/pin_frame.tcl``).
     - ``make base-compare`` in ``make checks``: pins, die, tracks, macros,
       supply wiring and view LEF as in 1.0 (release build f5).
   * - W2
     - Nothing checked the tie pairs after placement: in the first placement
       of build q1 the detailed placer had moved 28 of the 31 open cells up
       to 20.6 um from their partners, and the tie nets were not kept.
     - medium
     - The pairs are FIRM, each beside the gate that it feeds; the tie nets
       are dont_touch from the floorplan on; an own check of the pairs.
     - ``check_idcode_ties`` in ``make place-checks`` and ``make
       spare-checks``, and ``make idcode-ties-negative``.
   * - W3
     - 785 of the 885 clock leaves of build q1 drove eight sinks, the fanout
       limit, so most spare flops had no leaf to join within 150 um.
     - medium
     - Leaves take at most seven sinks.
     - ``make spare-checks``: a leaf of ``clk`` with room within 150 um of
       every spare flop (largest 85.7 um on the release build f5; q1 failed
       it for 89 of 122).
   * - W4
     - The own checks failed any use of a spare, so the first metal-only
       revision could not pass them unedited.
     - medium
     - A committed list of spares in use (``flow/spare_use.txt``), which
       both checks read.
     - ``make spare-use-negative``: a copy with a spare flop on a chain
       passes the scan check with the list and fails without it.
   * - W5
     - The interface text named only the other stream's ``ready`` as a loop
       hazard, though each ``ready`` also depends on its own ``first``, and
       promised a registered decode that would drop word 0.
     - medium
     - The rule names all four inputs and both outputs; the promise is
       replaced by the open plan and its hazard.
     - The interface document, section Luma input streams.
   * - W6
     - The committed BIST view still gave IDCODE 0x14D45001, and its rule
       did not depend on ``me_idcode.sv``.
     - low
     - The views are written again and the rule names the file.
     - ``make text-views-check``.
   * - W7
     - The floorplan document held figures still to come and named a build
       p1, a name an earlier record uses.
     - low
     - The 1.1 builds are q1 to q5 and f5, recorded in runs/q1, and the
       figures come from them.
     - runs/q1.
   * - W8
     - The frame comparison took every rail difference as information.
     - low
     - Rails may differ only by one site at the west and east die edges.
     - ``make base-compare-negative`` removes a rail in mid-core.
   * - W9
     - The metal-only procedure did not say how antennas are mended, and a
       diode is a cell.
     - low
     - A metal-only change mends antennas by a jump to a higher layer.
     - The floorplan document, section Metal-only changes. The antenna checks
       of revision 1.2 (the router's and sign-off's) found no fault on the
       new wiring, so no jump was needed, and the router was run with
       bridges as its only cure.
   * - X1
     - The plan kept the grid's layers in the frozen table of revision 1.2,
       but the frozen comparison reads signal and supply wires alike, and
       the grid has Metal1 rails, via stacks with pads on Metal2 to Metal5,
       and Metal5 straps. Moving bit 28's wire, or cutting a spare input
       from its tie net, would fail Via1 and Metal2, and every rerouted net
       with a Metal5 segment would fail Metal5.
     - high
     - The frozen table keeps only TopVia1 and TopMetal1, which carry no
       signal; an own check holds the supply wiring on Metal1 to Metal5 to
       the 1.1 database.
     - The frozen check of the 1.2 sign-off run; ``make rev12-supply`` (VDD
       and VSS equal on nine layers) and its negative copy with one Metal5
       strap removed (runs/m1).
   * - X2
     - The change starts from the 1.1 database as make rebuilds it. After a
       tool or kit update one cell or filler could be legalized elsewhere,
       and every comparison of the change would still pass against that
       rebuild, while the new metal masks no longer fit the 1.1 wafers.
     - high
     - A committed digest of release build f5 (every cell and filler with
       its place and orientation, and each base layer of its GDS); the
       change refuses a start that differs. After review finding Y2 it also
       holds TopVia1, TopMetal1, the supply wiring and every signal net.
     - ``make rev12-digest`` on the start of the change, which the change
       waits for, and its negative copies with one filler moved one site,
       one wire of an untouched net moved one track and one TopVia1 cut
       moved.
   * - X3
     - The 150 um reach counts only clusters with no cell in use, so any
       change that takes the four clusters nearest the intake leaves cells
       about 220 to 350 um from a free cluster, and ``make signoff`` could
       not pass on 1.2.
     - high
     - The 150 um reach stays a check of the 1.1 base. On the changed layout
       the check reports, kind by kind, the distance to the nearest unused
       spare of that kind, against a bar of 356 um derived in the floorplan
       document.
     - ``make spare-checks`` on 1.1; ``make rev12-spares`` on 1.2 (farthest
       cell 319.7 um from a free flop, 187.7 um from a free NOR2) and its
       negative at a bar of 150 um.
   * - X4
     - Only the clock leaves were built with room for a new sink, and some
       ``scan_en`` nets already drive eight pins, the fanout limit.
     - medium
     - ``SCE`` and the reset come from nets with fewer than eight loads, or a
       cluster's buffer takes over a load; the spare check reports the
       nearest such nets for every unused spare flop.
     - The electrical check of the 1.2 sign-off run; the change takes
       ``scan_en`` nets of six loads or fewer and a reset net of one load;
       ``make rev12-spares`` lists the nets with room.
   * - X5
     - The bench, coverage and mutants on both the frozen and the patched
       RTL would take CI to about 20 minutes or more.
     - low
     - CI runs bench, coverage and mutants on the patched copy and the lock
       check on the frozen sources.
     - The CI run from a fresh clone with an empty ``HOME`` (runs/m1).
   * - Y1
     - The integration notes did not say which masks change, nor that the
       chip's own fill over the block must be drawn again on the layers
       that changed.
     - medium
     - The notes list the masks (Metal1 to Metal5 and Via1 to Via4 new,
       every base layer and TopVia1 to TopMetal2 unchanged) and ask for the
       chip's fill and DRC over the block to be redone.
     - ``make rev12-gds-layers`` (base layers equal shape for shape, nine
       metal and via layers changed), quoted in runs/m1; the integration
       notes, section Outline and pins.
   * - Y2
     - The digest pinned only the placement and the base layers. TopVia1 and
       TopMetal1, which 1.2 reuses, and the routing against which the
       rerouted nets are counted were compared with the rebuild, so a
       rebuild with one TopVia1 array or one wire changed would pass.
     - medium
     - The digest also holds TopVia1, TopMetal1, the supply wiring and the
       pins and wiring of every signal net of release build f5.
     - ``make rev12-digest`` and its negative copies with a wire of an
       untouched net moved one track and a TopVia1 cut moved.
   * - Y3
     - The interface let a source withdraw its word until a BIST run ends,
       which the source cannot see. A controller that still believed BIST
       was running could drop ``valid`` in the cycle in which both
       ``ready`` outputs are high, and a field would be lost.
     - medium
     - A BIST run lifts the source rule only for the word on the bus when
       it starts; a word offered later is held until taken.
     - The interface document, section Luma input streams; the bench's BIST
       run, whose sources withdraw only the word they held at the start.
   * - Y4
     - The change redraws nine masks, Metal5 and Via4 among them, because
       rerouted nets take Metal5.
     - medium
     - Tried: with the rerouted nets held to Metal2 to Metal4, and with the
       wires of nets that only gain a pin kept, Metal5 and Via4 still
       changed (at best 4 and 1 shapes), through the nets that had Metal5
       in 1.1. The change keeps the router's choice of layers.
     - Tries t1 to t5 in runs/m1. Open: a change that keeps Metal5 would
       have to keep part of the 1.1 wiring of the nets that it rewires.
   * - Y5
     - The documents let a controller derive any ``valid`` from either
       ``ready``. A ``valid`` that waits for its own ``ready`` never starts
       a field, because ``ready`` rises only after a word was offered.
     - low
     - A stream's ``valid`` must never wait for its own ``ready``; it may
       follow the other stream's.
     - The interface document and the integration notes; the bench's loop
       sources drive each ``valid`` from the other stream's ``ready``.
   * - Y6
     - The ceiling of 44 rerouted nets was a bare count, equal to the result,
       so a change that missed one intended net and rerouted another would
       pass.
     - low
     - An own check that the nets whose pins changed, whose wiring changed
       and that the change's tables imply are one set.
     - ``make rev12-rerouted`` and its negative copy with a jog added to an
       untouched net.
   * - Y7
     - The committed bench record listed the flags kept through a reset as
       a surviving mutant, and the specification tied the field start to an
       internal event.
     - low
     - The bench holds both first words through a reset and checks the
       first edge at which ``ready`` may rise; the mutant is a sign-off
       fault; the specification counts from the first words alone.
     - The fault ``flags_kept_in_reset`` of the 1.2 sign-off configuration;
       runs/r12.
   * - Y8
     - The interface named ``ref_first`` to ``cur_ready`` as the worst path
       of 1.1, where run s10 reports ``ref_valid`` to ``cur_ready``.
     - low
     - Corrected from the s10 report.
     - runs/m1, table Timing before and after.
   * - Y9
     - No locked limits file carries the name of the 1.2 configuration, so
       the lock check does not look at its include; and make signoff ran
       the 1.2 own checks only if every 1.1 check passed.
     - low
     - An own check holds the 1.2 configuration to the include of the
       locked limits, and make signoff runs both check sets and reports
       both results.
     - ``make rev12-config-limits`` and its negative copy that includes a
       copy of the limits.
   * - Z1
     - The plan locked the 1.2 bench before the job and moved the IDCODE to
       0x44D45001. The bench expects 0x34D45001 in its resets and BIST runs,
       so bench, gatesim on both netlists and mutants would all fail on the
       1.3 RTL, and the release could never pass.
     - high
     - Two steps. The baseline folds the 1.2 sources and changes the IDCODE
       in the RTL and in the bench together, the bench's only change beyond
       the fold; the bench is locked after that lands.
     - ``signoff run --only design,bench`` on the pair (commit ``dfec36c``,
       13 of 13 bench items); the baseline's sign-off run s15 (bench, gatesim
       on both netlists and mutants, IDCODE 0x44D45001 read through the TAP).
       The lock run on the project belongs to the second step.
   * - Z2
     - The power goal stood in the project's own configuration, and the
       design description was unlocked, so raising the bound, pointing the
       workload run at another case, or adding a time window or another
       workload run would pass the lock and the goals.
     - high
     - The goal moves into the locked limits with ``[power]`` mode and
       workload, and the design description is locked with the bench and its
       cases. A time window in the project's configuration is refused in
       review.
     - ``signoff lock`` and the lock check of every sign-off run from
       commit ``ac418fd`` on, with the goal and ``[power]`` in the locked
       limits; ``signoff validate`` on the configuration. Its ``[power]``
       names mode ``func`` and the workload run by its arguments, with no
       window and no second run.
   * - Z3
     - ``power_mw`` is the workload's energy over its duration, and the
       sources run at full rate, so slower blocks lower the mean power with
       no energy saved per field.
     - medium
     - The bound is on ``workload_energy_nj`` at 0.85 times the baseline's
       figure, with ``power_mw`` recorded beside it.
     - The power check of each fix and of the release against run s15,
       with ``power_mw`` beside ``workload_energy_nj`` (runs/v1, the
       release record, and the power document, section Function power).
       Block cycles stay at 451.
   * - Z4
     - A locked pending row ``*`` read as an own-check key that no sign-off
       item row narrows, so a row such as
       ``motion_estimator:goals:power_mw`` would fail the lock.
     - medium
     - Not a fault. The review's lock runs on a copy of the folded project
       showed a locked ``*`` accepting both kinds of row. The row stays
       ``*``.
     - The review's lock runs. The project does not test the sign-off
       command's lock check itself; the locked list arrives with the second
       step.
   * - Z5
     - The plan measured each fix on a placed database, which has no clock
       tree and whose power estimates differ from the sign-off figure by more
       than one fix gains.
     - low
     - The baseline is routed in the 1.3 flow, each fix is measured routed
       with the sign-off power check against it, and placed estimates only
       rank ideas.
     - The baseline's routed sign-off run s15 and its breakdown (runs/f7);
       the record of the fixes in the second step.
   * - Z6
     - The observe registers' enable reads ``scan_mode``, a port, against
       the plan's own rule, and with ``scan_mode | rst`` alone a scan session
       that ends without a reset leaves odd parities in ``parity_q``, where
       release 1.2 loads 0 at the first function edge.
     - low
     - ``scan_mode`` is named as the one port in an enable: a static mode
       pin, constant in every mode's constraints. The enable gains
       ``|parity_q``, so the gate opens until the registers hold 0 again.
     - The port comparison over every bench run (``make port-compare``)
       and the capture simulation on the final netlist
       (``make scan-capture``). No run leaves scan without a reset, so the
       case rests on the enable's formula.
   * - Z7
     - The SAD lanes' new enable registers (``on_q``, ``en1_q``, ``en2_q``)
       had no stated clock or reset. Behind a gate of their own they would
       never reopen it, and ``on_q`` would start unknown.
     - low
     - They stand on the lane's free clock and are cleared by the reset.
     - Four-state reset on the RTL and the final netlist
       (``make four-state four-state-gate``), the port comparison, and the
       bench's resets run.
   * - Z8
     - The plan gave a gain only for the idle-unit gates, about 130,000 nJ
       or 7.8% of the baseline, while the goal needs 250,697 nJ on the
       sign-off figure and 295,065 nJ on the own estimate.
     - medium
     - The plan gives each change's gain from the baseline breakdown and
       the measured enable duties, against both goals, and names the store
       of the current block as the next lever.
     - Each fix measured alone on a routed database with the sign-off power
       check (runs/ records of revision 1.3); the release's sign-off run and
       ``make energy-check``.
   * - Z9
     - The input registers of ``cur_data`` and ``ref_data`` sit behind the
       intake's gates, which the plan did not flag beside the output
       registers of ``u_out``; their budgets and hold see the gate's delay
       unless the tree balances it.
     - low
     - Listed with the port registers behind gates; the tree must hold
       every port register within the skew limit.
     - Sign-off timing in mode ``func`` at both corners, with the port
       budgets and the port-register skew of ``clk``, on the routed
       database.
   * - Z10
     - The idle-unit gain subtracted the power of eight gates where the
       section has seven (``u_solve`` shares the fit's gated clock).
     - low
     - Corrected to seven.
     - The count of ``me_clock_gate`` cells in the final netlist, in the
       run record.
   * - Z11
     - Not shown as a fault. The plan does not give the release 1.2 load
       condition of every gated register (``drain_q``, ``global_ok_q``,
       ``gl_row_*``, ``cp_state_q`` leaving ``COPY_DONE``, ``port_count``),
       nor when ``sad_q`` loads against ``en1_q | en2_q``, so exactness
       rests on the RTL.
     - low
     - A cycle-by-cycle comparison of every output against the baseline RTL
       over every bench run stands as an own check.
     - ``make port-compare`` in CI and in the release's own checks, and
       its negative copy.
   * - K1
     - The pin to the farthest tap is about 2,835 um. With a buffer at every
       tap 300 um apart the spine alone takes 1.2 to 1.4 ns, the scan clock
       gate 0.38 to 0.43 ns, and a fit register five cells below its copy
       arrives near 2.8 ns in 18 cells. Even with long spine stages the mean
       comes to about 1.9 ns with the gated and ungated registers balanced,
       so a mean of 1.8 ns could not be met.
     - high
     - At most four spine buffers from the pin to the farthest tap, taps hung
       on the spine wire, gate copies that drive their leaves with few
       levels, padding only where a port register is early. The mean target
       is 2.0 ns, and the derivation is written before the flow changes.
     - The derivation in the floorplan document (``make clock-plan``); trial
       trees on the baseline's placement; ``make clock-figures`` on the
       release's routed database.
   * - K2
     - The records gave the 1.3 tree a depth of 31 to 38, the tree builder's
       figure, which was taken for a count of buffers and judged impossible
       at the 2.585 ns mean measured. K14 shows the count to be right.
     - medium
     - The baseline step counts the cells on every register's clock path
       from the timing graph and restates the depth of 1.3 with that
       script. The target is at most 14 cells.
     - ``make clock-figures`` on the baseline (build f10, 23 to 32 cells) and
       on a rebuild of release 1.3 (31 to 38), and its negative.
   * - K3
     - The post-tree step moves each chain end under a gate onto a
       ``sg13g2_buf_8`` straight behind that gate or copy. Once the gated
       registers are balanced, a chain end under a fit copy skips about
       0.84 ns of its five cells and arrives about 0.65 ns before the mean,
       over both the 200 ps target and the 500 ps limit.
     - medium
     - The chain-end step is dropped in 1.4 and chain ends are balanced with
       the other port registers. The macro clocks may arrive before their
       capture registers where the read paths need it.
     - The port-register skew of ``clk`` in the release's sign-off run at
       every corner; the read paths' slack in its timing reports.
   * - K4
     - Only 966 registers are ungated and the tree builder grows leaves only
       over sinks, so the spare flops that stand more than 150 um from an
       ungated leaf (47 in release 1.3, 964 um at most) would stay so under
       any tree.
     - medium
     - Each spare cluster without an ungated leaf within 150 um gets an
       ungated leaf buffer on the nearest tap, and the tree's power target
       counts them. The power target is no rise over the baseline.
     - The spare reach of ``make clock-figures`` on the release; the power
       breakdown's tree row against the baseline's.
   * - K5
     - The survivor tests were keyed to the mutant numbers of run s16, but
       the mutant check numbers its draw on the design it is given, and the
       baseline changes the RTL (IDCODE version 5).
     - low
     - Each survivor is named by file, line and change; the mutant check
       runs on the version-5 RTL with the new tests, and each survivor of
       that draw is caught or listed with the reason that no port shows it.
     - runs/k1 (runs k0 to k2, ``make hand-mutants``); the mutants of the
       baseline's sign-off run.
   * - K6
     - The plan priced one level of small buffers below each tap, but the
       tree builder, given the taps, built its own trees below them: on a
       trial on the baseline's placement it built 1,649 cells, most of them
       ``sg13g2_buf_8`` and ``_16``, 0 to 3 levels below a tap, with port and
       other registers mixed in 41 leaves. Priced with the plan's own model
       that tree drew about 16 mW against the baseline's 9.6 mW, and other
       settings of the builder did not bring it under the baseline.
     - high
     - The spine script places the taps, the level of buffers below each tap
       and the ungated leaves with the derivation's cells and places, port
       registers on leaves of their own, so the plan builds what it prices.
       The tree builder runs only on the gates' and copies' output nets, with
       the smallest buffers, and what it builds there comes from trial x1.
       The derivation's energy model is held to within 10% of the baseline's
       measured tree.
     - ``make clock-plan-trial`` on the baseline's placement (trial x1) and
       ``make clock-plan``, whose calibration stops above 10%
       (``make clock-plan-negative``); the tree row of the release's power
       breakdown against the baseline's.
   * - K7
     - The plan gave the port registers -99 to +162 ps, but in the trial they
       came 547 ps early to 244 ps late before padding, and padding cannot
       help a late register. The latest was a chain end behind a copy of the
       reference window's gate, two builder cells above and three below it,
       and the trees below different taps were not balanced against each
       other.
     - high
     - Port registers are aligned from both sides after the tree: a late or
       early one behind a gate moves onto a leaf of its own higher in its
       copy's tree, sized for the mean, and early ungated ones get pads
       before their level buffer. The taps are evened out by the size of the
       tap cell, and every tap has the same depth. Trial x1 measured 113 ps
       early to 68 ps late.
     - The alignment in trial x1; ``make clock-figures`` and item
       ``port_skew/func/slow_1p08V_125C/clk`` of the release's sign-off run.
   * - K8
     - The band S east outer spine buffer drove nine loads (four taps and the
       taps of five SRAM clock gates), and in the trial the builder hung 9 to
       11 leaves straight on five taps, over the Liberty's fanout limit of 8
       that sign-off holds on clock nets. Nothing repairs the spine's nets.
     - medium
     - The derivation counts the loads of every spine, tap, level and leaf
       net and stops above eight. SRAM clock gates within 60 um along one
       arm share a tap (15 gates on 9 taps), and the level below each tap is
       placed by the script.
     - ``make clock-plan-negative`` (a tap for every SRAM gate stops it at
       nine loads); the loads table of trial x1; sign-off's electrical check
       on the release.
   * - K9
     - The plan set its 9.69 mW against 10.80 mW, the tree of release 1.3,
       while the baseline of 1.4 draws 9.64 mW, so the plan was over its
       target. Its share of 47% for the part behind the gates mixed two
       layouts (37% on the baseline's own row), and one share for every gate
       is unsound: measured over modelled power runs from 0.02 (``u_out``) to
       0.94 (the reference strip's lanes).
     - medium
     - The baseline is the tree row of the baseline's breakdown (run s18, the
       same layout as the record run s19), read from its JSON, and the model
       is calibrated gate family by gate family on that run's power of every
       instance. The plan with trial x1 comes to 9.60 mW for the row.
     - ``make clock-plan`` against the breakdown of the baseline's run; the
       release's breakdown against it.
   * - K10
     - The steps did not place the spare leaves (one hung on a tap before the
       builder ran was taken into a builder leaf), did not hold the placed
       cells against resizing and removal, read the constraints before the
       padding that moves the mean, gave no skew bound, and named the new
       cells so that the power breakdown would not know them.
     - medium
     - Spare leaves are placed after the builder from the real ungated
       leaves, on the tap nets. ``set_dont_touch`` holds the spine, taps,
       levels, pads and leaves. The order is tree, alignment and padding,
       constraints read again, repair, hold. The skew bound is zero, with no
       useful skew. The cells are named ``clock_spine_*``, ``clock_tap_*``,
       ``clock_pad_*`` and ``clock_leaf_*``, and the breakdown's clock tree
       row is extended to them.
     - The spare reach of ``make clock-figures`` on the release, with the
       spare check counting an unloaded leaf of ``clk``; sign-off's
       electrical, clock and structure checks on the release.
   * - K11
     - The Metal5 legs of the spine at the rails' height passed every
       Metal5 via pad of the grid 15 nm over the spacing of the wide rule, so
       a routed leg would jog at every strap.
     - low
     - The legs run midway between rails (y = 402.57 and 1,200.15 um), 1.38
       um from every pad, and the derivation measures every leg against the
       grid's shapes and the bus tracks.
     - ``make clock-plan-negative`` (a pad moved under the leg stops it); a
       routed spine and the DRC of the release.
   * - K12
     - The plan counted 6 to 11 cells, but the builder adds up to three cells
       between a tap and a copy where the model had one; the trial's worst
       was 12 with buffers only and 13 with inverters, against 14.
     - low
     - The count is taken from trial x1, pads counted in series: 7 to 11.
     - ``make clock-figures`` on the release, with the limit of 14 cells.
   * - K13
     - The derivation traced 677 port registers without case analysis, 40
       more than the 637 that sign-off's port skew measures, and would have
       padded those for nothing. The baseline column gave the views' 498 ps
       where the target names the sign-off figure, 479 ps.
     - low
     - The port registers are read from the function mode's audit of the
       baseline's sign-off run, and the baseline column cites the sign-off
       figures beside the views'.
     - ``make clock-plan`` on the baseline's sign-off run; the release's
       ``port_skew`` items.
   * - K14
     - K2 judged the 31 to 38 of release 1.3 impossible as a count of cells,
       since no kit buffer is faster than 83 ps at the slow corner. The tree
       is mostly inverters, of 40 to 120 ps each: on a rebuild of build f9
       the timing graph gives 31 to 38 cells from the port to a register
       (median 36), 2,237 of the 2,695 cells on those paths inverters.
     - low
     - The records say that the tree builder's figure was a true cell count,
       mostly of inverters. The limit of 14 cells stands, and the plan
       counts every cell, inverters and pads included.
     - ``make clock-figures`` on a rebuild of release 1.3 and on the
       baseline of 1.4 (23 to 32 cells).
