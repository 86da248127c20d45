Scan isolation of the stream inputs (i1, o1)
============================================

Run s2 failed hold in shift and capture by up to 1.223 ns behind
``mdl_ready`` and ``vec_ready``, and setup in function by 4 ps on ``pt_in``.
Both came from one conflict. In scan the tester drives every port at its pin
with a hold of 0 ns, while the registers are clocked about 3.0 ns after the
pin edge at the slow corner, so each input path needs about 3 ns of delay.
In function the same paths have a budget of 3.3, 4.2 or 4.5 ns counted from
the mean clock arrival. With the 5% derates on both, the window left between
the two is about 0.1 ns for a 4.2 ns input and 0.4 ns for a 4.5 ns input.
A delay chain on the ready nets (run e1) could not fit into it.

We isolated the inputs in scan instead. ``cur_data``, ``ref_data`` and
``pt_in`` are gated with ``~scan_mode``, and the six handshake inputs pass
through ``me_scan_wrap``, whose register captures the pin (gated with
``scan_mode``) and drives the logic only in scan. Each mode's case analysis
then removes the pin-to-register paths of the other modes, so no exception
is needed. The pins themselves are no longer observed by the chains, which
``doc/interface.rst`` states. The bench now expects ``pt_out`` to read zero
while ``scan_mode`` is high; its twelve items pass with unchanged cycle
figures (451, 10,765 and 5,253).

i1 is the same flow and outline as f1 with the new RTL. o1 then grew the
outline from 6,562 sites by 417 rows to 6,678 by 424, to bring utilization
back to the 53% target.

.. list-table::
   :header-rows: 1

   * - Figure
     - f1
     - i1
     - o1
   * - Hold cells from the tree's repair
     - 2,657 (RSZ-0064, not all repaired)
     - 1,163
     - 888
   * - Global route setup WNS / hold WNS (ns)
     - -0.12 / -1.09
     - +0.11 / +0.10
     - +0.40 / +0.10
   * - Routed design area (um2, macros included)
     - 2,720,857
     - 2,714,984
     - 2,709,114
   * - Core (um2)
     - 4,964,910
     - 4,964,910
     - 5,137,423
   * - Utilization after routing
     - 54.8%
     - 54.7%
     - 52.7%

The design area barely moved in i1 although the tree's hold cells fell by
1,500, because a hold cell is small (about 9 um2) and the repairs at global
route now had room to size up instead. The outline of o1 is the one frozen
with the RTL (see the README).
