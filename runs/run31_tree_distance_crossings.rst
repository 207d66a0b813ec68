Run 31: trunk buffer distance and clock nets round the row SRAMs, judged at global route
========================================================================================

All variants start from run 29's placement (``3_place.odb`` of b83e7cc; run 32's placement of 0e3d655 is byte-identical). Each builds the tree stage as flow/cts.tcl does with the change named, reads the own clock tree check on the placement estimate, then runs the flow's global route (flow/global_route.tcl) and reads every ``clk_core`` register and SRAM clock pin's arrival in the same session, on the global-route parasitics at the slow corner. Four threads each. Global route read 0.46 ns more insertion and 0.22 ns more skew than detailed routing on run 29 (run 30), so the global-route figures are a pessimistic judge; the limits of the own check (2.7 ns insertion, 0.6 ns skew) apply after routing.

Trunk and branch buffers
------------------------

Run 29's path to a gated register (placement estimate) had seven ``sg13g2_buf_8`` of 0.14 to 0.17 ns each between the root and the clock gates, one every 200 um, and the builder's latency balancing then delayed the free registers' tree by the same amount (delay buffers at its root). Fewer and stronger trunk buffers shorten both.

.. code-block:: text

   clk_core                                   tree stage (estimate)              global route
                                              max ns  skew ns  buffers           max ns  skew ns  latest pins
   e0: run 29 (buf_8 every 200 um)            3.111   0.468    3,820             3.678   1.034    row0 registers
   f1: buf_16 every 400 um                    2.585   0.475    3,703             3.085   1.049    row2 registers
   f2: buf_16 every 700 um                    2.600   0.575    3,676             2.819   0.852    row2 registers
   f3: buf_16 every 1000 um                   3.058   1.021    3,659             not run (estimate already over)

f2 went into the flow (0e3d655). At 1000 um the unbuffered branches slow the edges enough that the estimate alone is over the limit.

Clock nets round the row SRAMs
------------------------------

In f2 the latest pins were the ``row2`` interface registers (2.819 ns against a mean of 2.270 ns). The clock path to ``row2.rdata[49]_reg``, walked driver by driver in the global-route session:

.. code-block:: text

   pin                                   cell            x, y (um)    arrival (ns)
   row2.rdata[49]_reg/CLK                sdfrbpq_1       2671, 894    2.819
   clkbuf_leaf_182_clk_core_regs/A       buf_4           2648, 897    2.413
   clkbuf_6_44__f_clk_core_regs/A        buf_16          2384, 648    1.932
   clkbuf_3_5_0_clk_core_regs/A          buf_16          2326, 599    1.661
   clkbuf_2_2_0_clk_core_regs/A          buf_16          2021, 973    1.325

``row2.macro`` spans x 1960 to 2745 um and y 672 to 864 um. The branch buffer ``clkbuf_6_44__f`` sits in the channel below it and drives a leaf above it. The SRAM blocks Metal1 to Metal4 and the only free layer over it, Metal5, runs horizontally, so the wire goes round the macro's end: 0.48 ns from branch input to leaf input, and the leaf's input edge is slow enough that the drive-4 leaf takes 0.41 ns. The level above crosses the same macro the other way.

flow/macro_crossings.tcl moves each clock pin whose driving buffer lies across an SRAM (both inside the macro's x span, the macro between them in y) to another buffer of the same tree (same clock gate or clock port above it) on its own side, whose output arrives within 0.05 ns of its driver's on the placement estimate, that drives fewer than 8 pins and that is nearer than the way round. Applied to f2's tree-stage database:

.. code-block:: text

   clk_core, global route                     min ns  mean ns  max ns  skew ns  pins moved, left
   f2                                         1.967   2.270    2.819   0.852
   g1: nearest buffer of the tree, any way    1.889   2.228    2.675   0.785    37, 0
   g2: only a buffer nearer than the way round 1.913  2.255    2.462   0.549    27, 10

g1 moved the ``row0`` channel's leaves to a buffer 1.3 mm away on the same side (``row0.rdata[53]_reg`` 2.674 ns) and moved the top of the free registers' ``row1`` branch onto a leaf of the clock gates' tree, which clocked ``row1.macro`` at 1.889 ns; g2 takes only buffers nearer than the way round. The 10 pins left in g2 are leaves in the ``row0`` channel with no such buffer; the ``row0`` registers are g2's latest pins (2.462 ns). g2 was then put into flow/cts.tcl (commit 4c487d1), after the SRAM clock pins are hung and before the clock buffers are legalized; g3 is that flow from the placement (below).

.. code-block:: text

   clk_core                                   tree stage (estimate)              global route
                                              max ns  skew ns  buffers           max ns  skew ns  latest pins
   g3: flow/cts.tcl of f2 with the repair     2.620   0.597    3,675             2.503   0.593    row0 registers

In g3 the repair moved the same 27 pins and left the same 10, the SRAM leads on the estimate lie between 0.004 ns (``row2``) and 0.177 ns (``bp2``), and the SRAM clock pins at global route between 2.030 ns (``row1``) and 2.114 ns (``row2``), every one before the earliest register (1.910 ns is a gated register of ``u_ovl``, not an SRAM interface register). Global route ended without overflow.

After detailed routing
----------------------

Run 32 is ``make signoff`` of 0e3d655 (f2) and run 33 ``make signoff`` of 4c487d1 (g3), each in a clean clone on 8 threads; run 33 was stopped after detailed routing, since it could not end within the working time. The own clock tree check on each detailed-routed database with its extraction (``5_2_route.odb``, before the ECO rounds):

.. code-block:: text

   clk_core, slow corner, extracted      min ns  mean ns  max ns  skew ns  SRAM leads ns   earliest / latest pins
   run 32 (f2)                            1.699   1.969    2.290   0.590    0.062 to 0.154  hdr registers / row1.wdata registers
   run 33 (g3, with the repair)           1.674   1.965    2.276   0.602    0.082 to 0.154  u_ovl.out1_data[56]_reg / row1.wdata registers

Detailed routing took 0.5 ns off global route's latest pin in both, and the repair's gain at global route did not survive it: the latest pin fell by 14 ps and the earliest by 25 ps, and the skew rose by 12 ps past the limit. The repair was taken out of the flow again and flow/macro_crossings.tcl removed; the registers of the row SRAM channels (``row1.wdata``) are still the latest pins after routing, 0.3 ns after the mean.

Run 32's second ECO round (``5_4_size.odb`` with its extraction) reads 1.703 to 2.311 ns, skew 0.608 ns. Its latest pins, ``row1.wdata[57..62]_reg``, are clocked through the clock gate copy ``u_ovl.u_high_cg.u_icg_split2``, which stands at the centre of its registers in the ``row1``/``row2`` channel (2382, 576 um), while the leaf that drives the gate, ``clkbuf_leaf_139_clk_core``, stands above ``row2.macro`` (2204, 901 um): 0.56 ns from the leaf's input to the gate's clock pin, against about 0.2 ns for a leaf elsewhere. The gate's clock wire crosses the macro the way the branch wires above did.
