The kit's extra DRC rules on release 1.2 (d3)
=============================================

The release runs leave out the kit's extra DRC rules on a block of this
size, and they had not yet run on the layout of release 1.2. Run d3 ran
them on the final layout of release build f6, which is the one that 1.2
ships (build f6 of commit ``2928385``, sign-off run s14), with the project's
DRC configuration at that commit and the stage of the change::

    signoff run signoff/motion_estimator_drc.toml --only decks \
      -D stage=rev12 --out <d3>

The configuration reads ``build/results/ihp-sg13g2/motion_estimator/rev12``,
the GDS and DEF of the change. Both decks first hold the GDS to the DEF,
and found every shape and cell of the database in it. The run took
2 h 2 min beside the baseline's release run (f7, s15).

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 2010 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 7309 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules; markers in <d3>/drc
   top/motion_estimator: compared 256824 instances, 51856 nets and 525 ports

The main rules ran in three parts and the extra ones in six, each part on
one core. Every part reported no marker.

.. list-table::
   :header-rows: 1

   * - Part
     - Time (s)
     - Markers
   * - main, wells
     - 572
     - 0
   * - main, front end
     - 1,426
     - 0
   * - main, back end
     - 1,383
     - 0
   * - extra 0
     - 6,314
     - 0
   * - extra 1
     - 1,387
     - 0
   * - extra 2
     - 2,555
     - 0
   * - extra 3
     - 2,403
     - 0
   * - extra 4
     - 2,372
     - 0
   * - extra 5
     - 1,553
     - 0

The layout of release 1.2 therefore has no marker of the kit's rules, main
or extra, as 1.0 (d1) and 1.1 (d2) had none. Since d3 found nothing, no
place or rule is listed, and the baseline of revision 1.3 was not run with
the extra rules. The SRAMs are the kit's black boxes and were not checked
inside. The density rules were not run, because the flow draws no metal
fill (integration notes, section Known limits).
