Port budgets from the mean arrival (t8)
=======================================

The limits now count the stream and bus budgets (``cur_*``, ``ref_*``,
``vec_*``, ``mdl_*`` and ``pt_*``, 3.3, 4.2 and 4.5 ns in func and bist)
from the mean clock arrival at the port registers, as ``constraints/streams.tcl``
has counted them since the first placement. The ``*`` entry keeps the pin
reference for the ring, TAP and scan ports and for every port in shift and
capture. The outline at RTL freeze joined the limits as a goal on the die
area (at most 5,137,500 um2).

Run t8 is the sign-off command's timing group alone (``--only timing``, its
own output folder) on the routed layout of build f3, with the new limits and
the four ``sdc`` rows still in ``signoff/pending``. Every ``sdc`` item of the
four modes held at all three corners, and the only failures were the pending
rows themselves::

    PASS  slack        84 of 84 items passed, 183 s
    PASS  clocks       44 of 44 items passed, 437 s
    FAIL  sdc          44 of 48 items passed, 441 s
            fail pending/input_delay/func: nothing fails under the pending row motion_estimator:sdc:input_delay/func: remove the row
    figures: period_ns=8.333 setup_slack_ns=0.30891 hold_slack_ns=0.086064 timed_endpoints=57890

The four rows were taken out of ``signoff/pending``, which is now empty.
Setup and hold are those of s4 (+0.309 ns at the ports, +0.086 ns hold),
since the layout is the same.

.. list-table::
   :header-rows: 1

   * - Item
     - s4 (old limits)
     - t8 (new limits)
   * - ``input_delay/func``, ``input_delay/bist``
     - pending, [2.76, 6.06] ns against the pin edge for ``cur_data``
     - holds at 3 corners
   * - ``output_delay/func``, ``output_delay/bist``
     - pending
     - holds at 3 corners
   * - pending rows
     - 4
     - 0
