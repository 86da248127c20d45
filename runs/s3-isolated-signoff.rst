Whole sign-off of the isolated inputs (t3c, s3, t4)
===================================================

t3c was the first full build with the scan isolation, the grown outline,
the reworked scan stitch and the antenna repair in the ECO. Its ECO result
went through the whole sign-off command (s3), which took the slack and
antenna misses of s2 off the list:

.. code-block:: text

   FAIL  antenna      nothing fails under the pending row motion_estimator:antenna:nets
   FAIL  slack        nothing fails under the pending row ...:setup/func, setup/bist, hold/shift/*, hold/capture/*
   FAIL  electrical   slew/func/slow_1p08V_125C: 11 pins over; worst rebuffer9869/A 3.027 ns (at most 2.507)
   FAIL  clocks       port_skew/func/slow_1p08V_125C/clk: 0.64151 ns (at most 0.5), u_cur_bank2.dout_q[31]$_DFF_P_/CLK at 3.13, mean 2.489
   FAIL  crossings    unlisted/func: u_ring.u_sync_ring_rst.stage_q[1] (ring_clk) to scan_out[9] (clk)
   OPEN  sdc          input_delay/func: cur_data[0] ... [2.489, 5.789] ns against the pin edge

drc, lvs, ir, power, gatesim (synthesized and final netlists), equiv, rtl,
coverage and mutants passed. Three new misses came with the new layout:

- The slew miss was on a scan enable net that a timing repair had rebuffered
  with an inverter driving 1,600 um. The flow's own extraction had kept it
  under the limit, sign-off's (1.12 times the nominal capacitance at the
  slow corner) did not.
- The port skew miss was a capture flop behind its SRAM's clock gate, about
  0.6 ns later than the main tree's leaves, that ended a chain and so drove
  ``scan_out``.
- The crossing was the ring chain's end, which had moved from ``u_ring.held_q``
  to the ring reset synchronizer's last stage.

t4 then took a slew margin of 20% in the repairs, a slew repair and a hold
margin of 0.04 ns in the ECO, chains that end on flops of the main tree, and
a crossing entry for any ring register at the end of the ring chain. Its
sign-off checks of slack, electrical, crossings and antenna passed; clocks
failed again by 0.04 ns on ``u_ref_bank5.dout_q[21]``, a gated capture flop
that now started a chain, which sc5 (the scan records) cured.

.. list-table::
   :header-rows: 1

   * - Figure
     - s2
     - s3
     - t4
   * - Setup WNS, func slow (ns)
     - -0.004
     - +0.530
     - +0.171
   * - Hold WNS, worst mode and corner (ns)
     - -1.223
     - +0.108
     - +0.094
   * - Port skew, clk slow (ns)
     - 0.476
     - 0.642
     - 0.542
   * - Mean clock arrival at the port registers, slow (ns)
     - 3.006
     - 2.489
     - 2.649
   * - Slew misses, slow
     - 0
     - 11 pins
     - 0
   * - Hold cells, share of the cell area
     - 7.15%
     - 3.32%
     - 2.86%
   * - Hold cells inserted by the ECO
     - 1,983
     - 1,070
     - 197
