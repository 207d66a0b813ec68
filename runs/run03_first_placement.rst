Run 3 to 6: first placements and the RTL timing round
=====================================================

The first placement of the full design (run 3, LANES 8, commit 5081bf9) missed the core clock by 4.85 ns and the fabric clock by 2.61 ns, against the trial target of -0.42 ns and -0.38 ns.

::

   place: worst setup slack in clk_core -4.846 ns
   place: worst setup slack in clk_fab -2.609 ns
   tns max -6358.893

Sorting the failing endpoints by unit showed that every unit failed, by 2 to 5 ns:

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Unit
     - Worst (ns)
     - Endpoints
     - Cause
   * - fetch
     - -4.85
     - 897
     - The fabric reset state, synchronized into the core, drove about 670 datapath flops through their load muxes. The read-data FIFO's read mux and the intensity compensation lanes were one stage.
   * - transform
     - -4.76
     - 354
     - The shared butterfly did its input select, products and final sums in one stage, about 45 gate levels.
   * - overlap
     - -3.36
     - 1,130
     - One read pointer drove the 16-row prediction mux into about 840 endpoints, and the row SRAM write data came through the east packer.
   * - fabric side
     - -2.61
     - 158
     - ``m_axi_rvalid`` drove the load enables of 131-bit registers straight from the port.
   * - intake, interpolator, decoder
     - -3.8 to -3.5
     - 1,056
     - High-fanout select registers buffered as long chains.

Part of every figure came from placement repair: on the overlap unit's worst path, 40 ``rebuffer`` cells in series added 3.7 ns. Run 4 changed the repair steps of the flow and brought the core clock to -3.15 ns, which left the structural causes above.

The RTL was then changed unit by unit (commits 937f49c, 9e6f239 and 70e5b75): the butterfly has three stages with replicated early selects, the fetch keeps three registered copies of the fabric state and reads the FIFO through a registered one-hot select, the AXI R channel lands in an input register with no enable, and the overlap unit holds the oldest prediction row in a register and drives its SRAM ports from flops. Each unit was placed alone to +0.03 to +0.90 ns before it was merged, and the bench passed after every change with 253 cycles a macroblock.

Run 5, with the transform and fetch changes, moved the fabric clock to +0.014 ns but showed the SRAM enables at -4.45 ns: the gate before the wrapper's delay cell on ``A_MEN`` drove a long wire with a 46.8 ns slew. Run 6 placed the SRAM interface cells in their bands and reached the trial target.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - WNS core (ns)
     - WNS fab (ns)
     - Cells
   * - 3, first placement
     - -4.846
     - -2.609
     - 93,877
   * - 4, repair steps changed
     - -3.149
     - -2.604
     - 93,877
   * - 6, after the RTL round
     - -0.238
     - +0.205
     - 94,592

The worst paths of run 6 are the row SRAM read data into the wrappers' read registers (``row1.macro/A_DOUT[45]`` at -0.238 ns), the clock-to-output of the macro at the slow corner, which the plan names as the limiting path. Hold, the clock tree and routing were not run.
