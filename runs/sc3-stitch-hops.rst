Scan hops, chain ends and the old wiring (sc3 to sc5)
======================================================

After f1 the project's scan check still found three hops over 200 um on the
final layout, and 25 cells without a load:

.. code-block:: text

   error: chain 7: hop of 360 um from u_ref_strip.window_q[0][13]$_DFF_P_ to u_intake.rh_data_q[40]$_DFFE_PP_
   error: chain 9: hop of 301 um from u_search.f1_dx_q[0]$_DFF_P_ to u_cur_bank3.dout_q[62]$_DFF_P_
   error: chain 9: hop of 314 um from u_cur_bank3.dout_q[61]$_DFF_P_ to u_search.fold_entry_q[49]$_DFFE_PP_

The two chains had different causes. On chain 9 the hops were 92 and 133 um
when the chains were stitched. The ``ring_domain`` region overlapped the east
end of the capture strip of ``u_cur_bank3``, and the legalizer keeps cells out
of another group's region, so it piled about 20 capture flops up to 205 um
west of where global placement had put them. On chain 7 the hop was already
there at stitching. The chain's group runs around an area of band N that
holds the reference read network and almost no flops, and the ordering's
penalty for long hops also applied to the legs to ``scan_in`` and
``scan_out``, so both ends were pulled to the group's south-east corner and
the way back jumped across that area.

In sc3 the ring region starts above the capture strips of row 4, each region
member is ordered at the nearest free part of its own region, and the legs
to the ports cost their plain length. The second stitch also reuses the
``scan_in`` port buffer and removes the cells of the old wiring that are left
without a load (16 in the log: "buffers, inverters and ties of the old
wiring removed").

On the grown outline of o1 chain 7 again had one hop of 217 um after
placement (198.5 um when stitched). In sc4 a run of up to 40 flops stranded
beyond a hop of more than 160 um may move as a whole, in either direction,
which neither a reversal nor a single-flop move could do.

The whole sign-off run s3 then failed port skew by 0.14 ns on
``u_cur_bank2.dout_q[31]``, a capture flop behind its clock gate that ended a
chain and so drove ``scan_out``. In sc5 the leg to the end of a segment
(a port or a lockup) costs 1e6 extra from a synchronizer first stage or from
a flop behind a clock gate, so every chain ends on a flop of the main tree.

.. list-table::
   :header-rows: 1

   * - Figure, after placement
     - f1
     - sc3
     - sc4
     - sc5
   * - Longest hop (um)
     - 361.4
     - 134.6
     - 116.6
     - 162.3
   * - Hops over 200 um
     - 3
     - 0
     - 0
     - 0
   * - Chain lengths
     - 413 and 414
     - 413 and 414
     - 413 and 414
     - 413 and 414
   * - Cells without a load
     - 25
     - 0
     - 0
     - 0
   * - Chains ending behind a clock gate
     - \-
     - \-
     - \-
     - 0

sc3 ran on the outline of f1 and sc4 and sc5 on that of o1, each through
placement only. The figures after routing are in the sign-off records.
