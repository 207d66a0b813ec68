Run 7: area mapping in synthesis
================================

The flow maps logic with ABC's delay script (``dch``, ``map -B 0.9`` with the ``-D`` target, then sizing). Because the cell count of run 6 was 94,592, within 1.5% of the locked ceiling of 96,000 cells in synthesis, run 7 tried ABC's default script with the same ``-D`` target on the same RTL (commit 70e5b75) and placed it with the same scripts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Delay script (run 6)
     - Default script (run 7)
   * - Logic cells
     - 78,168
     - 61,367
   * - Cells without buffers and ties
     - 94,592
     - 77,791
   * - Instances after placement
     - 116,839
     - 100,097
   * - WNS clk_core at placement
     - -0.238 ns
     - -0.431 ns
   * - WNS clk_fab at placement
     - +0.205 ns
     - +0.171 ns

The default script saves 17,000 cells and 2% of the area, and loses about 0.2 ns at placement. Its worst paths are the transform butterfly's product stage (``u_itx.u_bfly.pre_point8[10]_reg`` to ``o1[15]``, -0.431 ns) and the interpolator's rounding stage (-0.389 ns). The flow keeps the delay script for now, because the trial target is -0.42 ns. The area script is the way to margin on the cell ceiling once those two stages have been split, and the choice is to be made again before the clock tree.

A side trial placed both netlists with repair allowed to change footprints and with the SRAM hold delays put back afterwards. It ended at -0.91 and -0.87 ns, because putting a delay cell back after repair undid the sizing that timing needed, so that change was dropped.
