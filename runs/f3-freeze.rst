RTL freeze, clean build and whole sign-off (f2, f3, s4)
=======================================================

The RTL is frozen as of commit ``1d91cbe`` (scan isolation of the stream
inputs), and the outline with it. Both builds below ran ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone, with ``build/`` a link to an
empty folder, at 4 threads (8 for detailed routing).

f2, from commit ``dbac2f1``, was stopped during its sign-off run, which had
found one port of the pass-through bus without its buffer:

.. code-block:: text

   FAIL  electrical   36 of 37 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: pt_in[66]

With the scan gating, a bare ``pt_in`` port meets an AND gate, which the
pass-through buffer step did not count as bare. Its test now matches the one
after global routing (commit ``34d8392``).

f3, from commit ``34d8392``, built synthesis to GDS, the ECO, the views and
the pictures, and its sign-off run s4 ended as follows:

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  clocks       44 of 44 items passed
   PASS  electrical   37 of 37 items passed
   OPEN  sdc          40 of 44 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF OPEN motion_estimator (not signed off): 28 passed; open: sdc; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` comes from this run. The open ``sdc`` items are the
port-budget reference that ``signoff/pending`` describes.

Outline at freeze
-----------------

.. list-table::
   :header-rows: 1

   * - Figure (s4)
     - Value
   * - Die and core
     - 3,205.44 x 1,602.72 um, 5,137,423 um2, 2.0:1
   * - Rows and sites
     - 424 rows of 3.78 um, 6,678 sites of 0.48 um
   * - Standard cells, no fill
     - 817,607 um2 (48,835 placed instances)
   * - SRAMs
     - 1,899,624 um2 (15 macros)
   * - Utilization
     - 52.9%

Timing and the rest
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - s2 (f1)
     - s4 (f3)
   * - Setup WNS, func slow (ns)
     - -0.004
     - +0.448
   * - Setup at the ports, func slow (ns)
     - \-
     - +0.309 (``cur_first`` to ``ref_ready``)
   * - Hold WNS, every mode and corner (ns)
     - -1.223
     - +0.086
   * - Port-register skew, clk slow (ns)
     - 0.476
     - 0.185
   * - Mean clock arrival at the port registers, slow (ns)
     - 3.006
     - 2.762
   * - Antenna violations
     - 1
     - 0
   * - Power, functional workload (mW)
     - 106.7
     - 107.4
   * - Static drop, functional workload, VDD / VSS
     - 0.33% / 0.35%
     - 0.32% / 0.34%
   * - Utilization
     - 55.2%
     - 52.9%

Own checks
----------

``make signoff`` then ran the project's own checks on the same build, all of
which passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``bench-long`` (full fields of vpan, flat, candidates_off, zoom, cut)
     - all pass
   * - ``layout-checks``
     - PASS, 52.9% (cells 0.818 mm2, macros 1.900 mm2), aspect 2.00
   * - ``scan-checks``
     - PASS, 16 chains of 413 or 414, longest hop 149.5 um, one lockup
   * - ``hold-area`` and its negative run
     - 2.82% (1,792 cells); the run with a 1% limit fails as it must
   * - ``four-state``, ``four-state-gate``
     - PASS on the RTL and on the final netlist
   * - ``scan-shift``
     - 26,523 shifts through the 16 chains, 0 errors
   * - ``ir-bist`` at 1.25 times BIST power
     - VDD 1.16% (13.94 mV), VSS 1.21% (14.46 mV)

The whole ``make signoff`` took 47 minutes on 15 cores.
