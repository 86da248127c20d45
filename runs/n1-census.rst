Cell census of the release layout (n1)
======================================

``make census`` classifies every placed instance of the final layout (after
the ECO) and prints the rules it used, the first that fits deciding. The
figures are from the layout of build o6; the release build f4 gave the same
layout (see the table of runs).

.. list-table::
   :header-rows: 1

   * - Class
     - Instances
     - Area (um2)
   * - Logic
     - 27,972
     - 266,517
   * - Flip-flops (scan flops, the six handshake wrappers included)
     - 6,700
     - 424,642
   * - Clock tree (1,763 buffers and inverters, 30 SRAM clock gates, 2 copied
       inverters on the TAP clock)
     - 1,795
     - 24,128
   * - Scan-enable buffers
     - 1,254
     - 8,388
   * - Reset and fan-out buffers (repairs of fanout, slew and capacitance,
       the ``scan_mode`` and reset nets included)
     - 5,821
     - 46,320
   * - Hold cells
     - 2,227
     - 28,729
   * - Tie cells
     - 2,739
     - 19,879
   * - Port buffers
     - 511
     - 3,926
   * - Antenna diodes
     - 186
     - 1,012
   * - Lockup latches
     - 1
     - 29
   * - Observe registers
     - 33
     - 2,096
   * - Standard cells
     - 49,239
     - 825,666
   * - SRAMs
     - 15
     - 1,899,624
   * - Placed instances
     - 49,254
     - 2,725,290

Fill cells (192,138) are listed apart and left out. Synthesis gave 36,971
cells: 24,092 gates, 6,099 buffers and inverters, 6,733 registers (6,700
flip-flops and the 33 observe registers), 30 clock gates, 2 ties and the 15
SRAMs.

The specification's first estimate was about 31,000 placed instances. At 8
search lanes the block places about 49,000, under the locked ceiling of
62,000. The difference is mostly what the layout adds to synthesis: the
clock tree, the repair, hold and scan-enable buffers, and the tie cells.

The tie cells hold the reset pins of the flip-flops that have no
asynchronous reset in the RTL, since synthesis maps them to the kit's flop
with a reset pin: 6,690 reset pins on 2,739 ties, so that each tie stays near
its loads. The rest tie the 15 SRAMs' ``A_DLY`` pins and seven scan flop
inputs. At 2.4% of the cell area they were left as they are.
