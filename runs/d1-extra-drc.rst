The kit's extra DRC rules (d1)
==============================

The release run leaves out the kit's extra DRC rules on a block of this
size. Run d1 ran them once on the final layout of build o6, which the
release build f4 reproduced (record f4), with its own configuration and
output folder::

    signoff run signoff/motion_estimator_drc.toml --only decks \
      -D stage=<o6>/results/ihp-sg13g2/motion_estimator/eco --out <d1>

The deck ran in six parts, each on one core, beside the sign-off runs s7 and
s8. The longest parts (the well, active and front-end rules) took about two
hours each.

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 2656 s
   PASS  drc          3 of 3 items passed, 8818 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules; markers in .../drc

.. list-table::
   :header-rows: 1

   * - Part
     - Time (s)
     - Markers
   * - 0
     - 7,279
     - 0
   * - 1
     - 1,447
     - 0
   * - 2
     - 2,009
     - 0
   * - 3
     - 2,169
     - 0
   * - 4
     - 7,381
     - 0
   * - 5
     - 1,515
     - 0

No marker, so nothing was listed in ``signoff/pending``. The SRAMs are the
kit's black boxes and were not checked inside. The density rules were not
run, since the flow draws no metal fill (see the integration notes).
