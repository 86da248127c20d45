Release build and sign-off (f4, s8)
===================================

Build f4 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit ``e5a5651``, with ``build/`` a link to an empty scratch folder and the
default of 8 threads. It ran synthesis to GDS, the ECO, the views, the whole
sign-off run s8 and the own checks in 71 minutes on 15 cores, beside a CI
run and the extra DRC run d1.

The layout is that of build o6: the base and final DEF and the scan chain
description have the same SHA-256 sums, and the two GDS files differ only in
the dates of their library and cell headers (equal once those are left out
of the sum, over 7,060,274 records). The records of o6
(the census n1, the generated integration tables, the text views) hold for
the release. The committed text views matched the build's own.

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  electrical   37 of 37 items passed
   PASS  drc          3 of 3 items passed, 2664 s
   PASS  lvs          11 of 11 items passed, 2731 s
   figures: bench_block_cycles=451 bench_fit_cycles=10765 bench_bist_cycles=5253 synth_cells=36956 ... power_mw=107.98 setup_slack_ns=0.26054 hold_slack_ns=0.085383 timed_endpoints=58088
   SIGNOFF PASS motion_estimator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks, in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``bench-long``
     - five long cases pass
   * - ``layout-checks``
     - pass, utilization 53.3%, aspect 2.01 over the core
   * - ``scan-checks``
     - 16 chains of 415 or 416, longest hop 139.5 um, one lockup
   * - ``hold-area`` and its negative
     - 3.48% (2,227 cells); fails at a limit of 1%
   * - ``four-state``, ``four-state-gate``
     - pass on the RTL and the final netlist
   * - ``scan-shift``
     - 26,655 shifts, 0 errors
   * - ``scan-capture`` and its negative
     - 265 patterns, 8,745 checks, 0 errors; with ``ref_data[21]`` cut from
       its tree, 264 errors, all on ``u_ref_observe.parity_q[2]``
   * - ``input-faults``
     - 816 undetectable pin faults of 5,260 in the cones of the 270 pins
   * - ``ir-bist``
     - VDD 1.17%, VSS 1.11% at 1.25 times 256.9 mW
   * - ``views-check`` and its negative
     - pass; the broken copy fails on each of its six faults
   * - ``text-views-check``
     - both committed views match

Not run in s8: the kit's extra DRC rules, which run d1 ran on the same
layout with no marker, and its density rules.
