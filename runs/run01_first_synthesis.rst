Run 1 and 2: first synthesis and LANES
======================================

The first synthesis of the complete RTL (commit 5081bf9) was made with the flow's script at LANES 8 and again at LANES 6, both flat, with ABC mapping for delay at the core period. ``LANES`` is set to the value whose count of cells, buffers and ties aside, comes nearest the planned 32,000.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Figure
     - LANES 8
     - LANES 6
     - Plan
   * - Logic cells
     - 78,354
     - 75,425
     -
   * - Flip-flops
     - 14,903
     - 14,750
     - 11,200
   * - Clock gates
     - 108
     - 103
     -
   * - Delay cells (SRAM inputs)
     - 512
     - 512
     - about 1,000
   * - Cells without buffers and ties
     - 93,877
     - 90,790
     - 33,500
   * - Cell area
     - 1.438 mm2
     - 1.404 mm2
     - 0.97 mm2

``LANES`` is set to 6, the nearer of the two to 32,000. Only the interpolator has ``LANES`` filter lanes, and it needs two cycles a row at either value because each row takes two window reads, so the workload figure stays at 253 cycles a macroblock. The inverse transform shares one butterfly whatever ``LANES`` is, so the parameter does not change it.

Both counts are about three times the plan's estimate of 33,500 cells, and the cell area is about 1.45 times the plan's. The gap in cell count is mostly in the mapping: ABC's delay script builds the adder trees and selects from two-input gates, so a cell is 9 um2 on average against the plan's 11. The units that grew most against the plan's table are the reference fetch (about 24,000 cells against 6,500: sixteen intensity-compensation lanes, the header store and 1,460 flops of FIFO storage), the inverse transform (12,800 against 8,000) and the overlap unit (15,100 against 4,500: 1,024 flops of prediction buffer and the edge buffers). The locked ceiling is 64,000 cells with 1.5 times that allowed in synthesis, so the count passes, but with little margin. Run 7 compares the area mapping.
